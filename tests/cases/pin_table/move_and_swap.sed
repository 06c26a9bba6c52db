# ------------------------------------------------------------------------------
# move_and_swap.sed       Moves one pin and swaps two
# ------------------------------------------------------------------------------
# Applied to a routed DEF whose pins match release 1.2. prom_data[0] moves
# 0.192 um west and stays first on the north edge, and fill_data[27] and
# casc_data[27] trade places on the south edge. Only the PINS entries change.

# prom_data[0] from 43452 to 43260
/^ *- prom_data\[0\] + NET /,/;$/ s/FIXED ( -\{0,1\}[0-9]* /FIXED ( 43260 /

# fill_data[27] at 62892 and casc_data[27] at 63036 swapped
/^ *- fill_data\[27\] + NET /,/;$/ s/FIXED ( -\{0,1\}[0-9]* /FIXED ( 63036 /
/^ *- casc_data\[27\] + NET /,/;$/ s/FIXED ( -\{0,1\}[0-9]* /FIXED ( 62892 /
