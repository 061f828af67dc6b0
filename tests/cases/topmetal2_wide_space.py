import pya

# Four pairs of TopMetal2 lines, of which only the first breaks TM2.bR: two 10 um lines 4.5 um
# apart over 100 um. The others keep 5 um, run only 40 um side by side, or are both 3 um wide.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_cases")
top_metal2 = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(top_metal2).insert(pya.DBox(x, y, x + length, y + width))


line(0, 0, 10, 100)
line(0, 14.5, 10, 100)
line(200, 0, 10, 100)
line(200, 15, 10, 100)
line(400, 0, 10, 40)
line(400, 14.5, 10, 40)
line(600, 0, 3, 100)
line(600, 7, 3, 100)
layout.write(output)
