# TopMetal1 taps of the chip's TopMetal2, from flow/power_buses.tcl on the floorplan
[power]
sources.VDD = [["TopMetal1", 462.32, 2579.30], ["TopMetal1", 1373.52, 2579.30], ["TopMetal1", 2284.72, 2579.30], ["TopMetal1", 462.32, 42.56], ["TopMetal1", 1373.52, 42.56], ["TopMetal1", 2284.72, 42.56]]
sources.VSS = [["TopMetal1", 462.32, 2554.30], ["TopMetal1", 1373.52, 2554.30], ["TopMetal1", 2284.72, 2554.30], ["TopMetal1", 462.32, 17.56], ["TopMetal1", 1373.52, 17.56], ["TopMetal1", 2284.72, 17.56]]
