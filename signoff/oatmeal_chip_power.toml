# Oatmeal-BCH chip, first package: supply feed points
# Supply pads feed the core ring: each source sits on the pad's own stub to the ring
[power]
sources.VDD = [["TopMetal2", 300.75, 985.0], ["TopMetal2", 3785.25, 1067.0], ["TopMetal2", 1295.5, 1655.25], ["TopMetal2", 2658.5, 1655.25]]
sources.VSS = [["TopMetal2", 310.0, 1123.345], ["TopMetal2", 3776.0, 1224.345], ["TopMetal1", 1369.0, 1646.0], ["TopMetal1", 2732.0, 1646.0]]
