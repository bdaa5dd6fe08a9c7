# release 3.0 keeps 1.0's outline, pins, regions, macro arrangement, power grid and clock tree structure

# finish and ECO
# the first full pass left the sd_data inputs 7.2 ps of hold at FF against the 9 ps that the top was
# told at 1.1, so the routed database's ECO repairs hold up to a margin above it
set eco_hold_margin 12
