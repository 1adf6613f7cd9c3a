# Layout picture

import os
import sys

from openroad import Design, Tech

layout, picture = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the kit and the layout
tech = Tech()
tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
for vt in ("R", "L", "SL"):
    tech.readLef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeregfile_64x64", "fakeram7_256x256", "fakeram7_256x32"):
    tech.readLef(os.path.join(lef_dir, f"{macro}.lef"))
design = Design(tech)
design.readDef(layout)

# Draw at about 1200 pixels along the die's long edge
die = design.getBlock().getDieArea()
width = design.getBlock().dbuToMicrons(max(die.dx(), die.dy()))
resolution = width / 1200.0
print(f"Picture of {layout} at {resolution:.3f} um a pixel")
hidden = " ".join(f"-display_option {{{{Nets/{kind}}} false}}" for kind in ("Power", "Ground"))
design.evalTclString(f"save_image -resolution {resolution} {hidden} {{{picture}}}")
print(f"Wrote {picture}")
