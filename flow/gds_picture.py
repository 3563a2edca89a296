# a picture of a merged GDS, every level of hierarchy drawn, for runs/:
#   GDS=file.gds OUT=file.png klayout -zz -r flow/gds_picture.py
# then shrunk with convert -resize 800x -colors 32; the gui's own picture
# (flow/picture.tcl) showed no routed wires at the top's size
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUT"], 1600, 1000)
