source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

# TM2.bR
# The kit runs this rule as a separation between TopMetal2 and its own wide part, which finds no
# space between two wide lines. The space is measured on TopMetal2 itself instead, and a marker is
# kept where it touches a part of a line wider than 5 um.
top_metal2 = input(134, 0).not(input(27, 0))
wide_part = top_metal2.sized(-2.5.um).sized(2.5.um)
gaps = top_metal2.space(5.0.um, projection, projection_limits(50.001.um, nil)).polygons
gaps.interacting(wide_part).output("TM2.bR", "TopMetal2 space below 5 um beside a line wider than 5 um over a run of more than 50 um")
