# release 3.0 keeps 1.0's outline, pins, regions, macro arrangement, power grid and clock tree structure
