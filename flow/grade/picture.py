# Layout pictures of the 1.2 GHz grade

import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

# Find the layout reader in flow/
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from layout_view import read_layout

parser = argparse.ArgumentParser(prog="picture", description="Pictures of the routed grade")
parser.add_argument("layout", help="routed DEF")
parser.add_argument("out_dir", help="folder for the pictures")
parser.add_argument("--channel", type=int, default=3, choices=range(4), help="channel of the close-up")
args = parser.parse_args()


def fail(message):
    sys.exit(f"picture: {message}")


os.makedirs(args.out_dir, exist_ok=True)
print(f"Reading {args.layout}")
design, block = read_layout(args.layout)
channel = args.channel


def microns(value):
    return block.dbuToMicrons(value)


def bbox(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def union(boxes, margin=0):
    boxes = list(boxes)
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


def plain_name(inst):
    return inst.getName().replace("\\", "")


# Find the port registers of the channel
fields = ("ch_data", "ch_tag", "ch_valid", "queue_write_index", "queue_read_index", "queue_count", "cell_out")
register_pattern = re.compile(rf"u_slice\[{channel}\]\.u_unit\.({'|'.join(fields)})")
registers = [inst for inst in block.getInsts()
             if register_pattern.match(plain_name(inst)) and inst.getMaster().isSequential()]
if not registers:
    fail(f"{args.layout} has no port registers of channel {channel}")
print(f"Found {len(registers)} port registers of channel {channel}")

# Walk from the ready pin through buffers and inverters to the first logic
# gates, which are the registers' select cells
port = block.findBTerm(f"ch{channel}_ready")
if port is None or port.getNet() is None:
    fail(f"{args.layout} has no connected port ch{channel}_ready")
pin_box = union((pin.getBBox().xMin(), pin.getBBox().yMin(), pin.getBBox().xMax(), pin.getBBox().yMax())
                for pin in port.getBPins())
tree, select_cells, reached, pending = [], [], set(), [port.getNet()]
while pending:
    net = pending.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in reached:
            continue
        reached.add(inst.getName())
        if re.match(r"(BUF|INV)", inst.getMaster().getName()):
            tree.append(inst)
            pending += [output.getNet() for output in inst.getITerms()
                        if output.isOutputSignal() and output.getNet() is not None]
        else:
            select_cells.append(inst)
ready_buffers = [inst for inst in tree if not inst.getName().startswith("window_")]
if not ready_buffers:
    fail(f"{args.layout} has no buffer or inverter on ch{channel}_ready")
print(f"Found {len(ready_buffers)} ready buffers and inverters, "
      f"and {len(tree) - len(ready_buffers)} delay cells, on ch{channel}_ready")

# Count the select cells that drive a port register, directly or through
# delay cells and other buffers
register_names = {inst.getName() for inst in registers}


def drives_register(inst):
    pending, seen = [inst], set()
    while pending:
        driver = pending.pop()
        for output in driver.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for load in output.getNet().getITerms():
                cell = load.getInst()
                if not load.isInputSignal() or cell.getName() in seen:
                    continue
                seen.add(cell.getName())
                if cell.getName() in register_names:
                    return True
                if re.match(r"(BUF|INV)", cell.getMaster().getName()):
                    pending.append(cell)
    return False


selecting = [inst for inst in select_cells if drives_register(inst)]
if not selecting:
    fail(f"no cell on ch{channel}_ready drives a port register of channel {channel}")
print(f"Found {len(select_cells)} logic cells at the end of the ready fan-out, "
      f"{len(selecting)} of them driving port registers")

# Find the leaf clock buffers that drive the registers' CLK pins
clock_nets, leaf_buffers = [], []
for inst in registers:
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock is not None else None
    if net is None:
        fail(f"{plain_name(inst)} has no clock net")
    if net.getName() in [known.getName() for known in clock_nets]:
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        fail(f"clock net {net.getName()} has no driving cell")
    if net.getWire() is None:
        fail(f"{args.layout} has no routed wire for clock net {net.getName()}")
    clock_nets.append(net)
    leaf_buffers.append(drivers[0])
print(f"Found {len(leaf_buffers)} leaf clock buffers on the registers' clock pins")

# Find the delay cells of the ECO
delay_cells = [inst for inst in block.getInsts() if inst.getName().startswith("window_")]
if not delay_cells:
    fail(f"{args.layout} has no delay cells (window_*)")


# Collect the wire and via boxes of a net
def wire_shapes(net):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            shapes.append((shape.isVia(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


clock_shapes = [shape for net in clock_nets for shape in wire_shapes(net)]

# Collect the ready nets from the pin to the select cells
ready_nets = [port.getNet()] + [iterm.getNet() for inst in tree for iterm in inst.getITerms()
                                if iterm.isOutputSignal() and iterm.getNet() is not None]
ready_shapes = [shape for net in ready_nets if net.getWire() is not None for shape in wire_shapes(net)]

# Frame the port group, its ready buffering and its leaf clock buffers out to
# the east edge of the die
die = block.getDieArea()
frame = union([bbox(inst) for inst in registers + tree + select_cells + leaf_buffers] + [pin_box],
              block.micronsToDbu(1.5))
frame = (max(frame[0], die.xMin()), max(frame[1], die.yMin()), die.xMax(), min(frame[3], die.yMax()))


def inside(bounds, area):
    centre_x, centre_y = (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2
    return area[0] <= centre_x <= area[2] and area[1] <= centre_y <= area[3]


framed_delay_cells = [inst for inst in delay_cells if inside(bbox(inst), frame)]
print(f"Found {len(framed_delay_cells)} of the {len(delay_cells)} delay cells in the close-up")


def save_plain(path, area, resolution, shown):
    # Set every option on each call, because the viewer keeps the options of
    # the call before
    options = " ".join(
        f"-display_option {{{{Nets/{kind}}} {'true' if kind in shown else 'false'}}}"
        for kind in ("Power", "Ground", "Signal", "Clock"))
    options += " -display_option {{Misc/Instances/Names} false}"
    corners = " ".join(str(microns(value)) for value in area)
    design.evalTclString(f"save_image -resolution {resolution} -area {{{corners}}} {options} {{{path}}}")


# Draw marks in the pixels of a picture, y downwards
class Canvas:
    def __init__(self, area, resolution):
        self.area, self.resolution, self.commands = area, resolution, []

    def x(self, value):
        return microns(value - self.area[0]) / self.resolution

    def y(self, value):
        return microns(self.area[3] - value) / self.resolution

    def box(self, bounds, fill, stroke="none", least=1.0, line=1):
        x0, y0, x1, y1 = self.x(bounds[0]), self.y(bounds[3]), self.x(bounds[2]), self.y(bounds[1])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        half_x, half_y = max(least, x1 - x0) / 2, max(least, y1 - y0) / 2
        self.commands += ["-fill", fill, "-stroke", stroke, "-strokewidth", str(line), "-draw",
                          f"rectangle {centre_x - half_x:.1f},{centre_y - half_y:.1f} "
                          f"{centre_x + half_x:.1f},{centre_y + half_y:.1f}"]

    def text(self, x, y, words, size=15):
        self.commands += ["-stroke", "none", "-fill", "black", "-pointsize", str(size),
                          "-annotate", f"+{x:.0f}+{y:.0f}", words]


def finish(command, fade, marks, picture):
    # Fade the layout to 20 colours before the marks go on, and draw the marks
    # without smoothing, so that the file keeps the marks' own colours in its
    # 32 and stays small
    command += ["-fill", "white", "-colorize", f"{fade}%", "+dither", "-colors", "20"]
    command += ["+antialias", "-font", "DejaVu-Sans", "-gravity", "northwest"] + marks
    command += ["+dither", "-colors", "32", f"PNG8:{picture}"]
    subprocess.run(command, check=True)


register_colour, ready_colour, select_colour, delay_colour = "blue", "darkorange", "#00c8ff", "magenta"
clock_colour, pin_colour = "#00a000", "red"

with tempfile.TemporaryDirectory() as scratch:
    # Draw the die with its signal and clock wires at about 1200 pixels along
    # its long edge
    die_area = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    die_resolution = microns(max(die.dx(), die.dy())) / 1200.0
    print(f"Drawing the die at {die_resolution:.3f} um a pixel")
    die_plain = os.path.join(scratch, "die.png")
    save_plain(die_plain, die_area, die_resolution, ("Signal", "Clock"))

    # Frame the close-up, with its name beside it
    # Keep the frame's east side inside the picture, since it lies on the die's
    # edge
    whole = Canvas(die_area, die_resolution)
    frame_east = min(whole.x(frame[2]), round(microns(die.dx()) / die_resolution) - 2)
    whole.commands += ["-fill", "none", "-stroke", "black", "-strokewidth", "3", "-draw",
                       f"rectangle {whole.x(frame[0]):.1f},{whole.y(frame[3]):.1f} "
                       f"{frame_east:.1f},{whole.y(frame[1]):.1f}"]
    whole.commands += ["-fill", "white", "-stroke", "black", "-strokewidth", "1", "-draw",
                       f"rectangle {whole.x(frame[0]) - 178:.0f},{whole.y(frame[3]) - 1:.0f} "
                       f"{whole.x(frame[0]) - 6:.0f},{whole.y(frame[3]) + 21:.0f}"]
    whole.text(whole.x(frame[0]) - 172, whole.y(frame[3]) + 1, f"channel {channel} port group")

    # Name the layout below the die
    die_pixels_y = round(microns(die.dy()) / die_resolution)
    caption = (f"pbuf_1200 routed die, {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um, "
               f"signal and clock wires, from {os.path.basename(args.layout)}")
    whole.commands += ["-background", "white", "-gravity", "south", "-splice", "0x30", "-gravity", "northwest"]
    whole.text(12, die_pixels_y + 6, caption)
    whole_picture = os.path.join(args.out_dir, "pbuf_2_2_routed.png")
    finish(["convert", die_plain], 25, whole.commands, whole_picture)
    print(f"Wrote {whole_picture}, the die of {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um "
          f"at {die_resolution:.3f} um a pixel with its signal and clock wires and the frame of the close-up")

    # Draw the cells of the close-up at about 1600 pixels along its long edge
    width, height = microns(frame[2] - frame[0]), microns(frame[3] - frame[1])
    resolution = max(width, height) / 1600.0
    pixels_x, pixels_y = round(width / resolution), round(height / resolution)
    print(f"Drawing the close-up, {width:.1f} x {height:.1f} um at {resolution * 1000:.1f} nm a pixel")
    close_plain = os.path.join(scratch, "close.png")
    save_plain(close_plain, frame, resolution, ())

    # Draw the clock wires and the select cells under the ready wires, so that
    # the wires into the select cells stay in sight, then mark the other cells
    # and the pin
    close = Canvas(frame, resolution)
    for is_via, bounds in clock_shapes:
        if is_via:
            close.box(bounds, clock_colour, "black", least=5)
        else:
            close.box(bounds, clock_colour, least=3)
    for inst in select_cells:
        close.box(bbox(inst), select_colour, "black", least=8)
    for inst in registers:
        close.box(bbox(inst), "none", register_colour)
    for _, bounds in ready_shapes:
        close.box(bounds, ready_colour, least=2)
    for inst in ready_buffers:
        close.box(bbox(inst), ready_colour, "black", least=7)
    for inst in framed_delay_cells:
        close.box(bbox(inst), delay_colour, "black", least=7)
    for inst in leaf_buffers:
        close.box(bbox(inst), clock_colour, "black", least=9, line=2)

    # Keep the pin mark inside the picture, since the pin lies on its edge
    pin_x, pin_y = min(close.x(pin_box[2]), pixels_x - 1), close.y(pin_box[3])
    close.commands += ["-fill", pin_colour, "-stroke", "black", "-strokewidth", "2", "-draw",
                       f"rectangle {pin_x - 12:.0f},{pin_y - 6:.0f} {pin_x:.0f},{pin_y + 6:.0f}"]
    close.commands += ["-fill", "white", "-stroke", "black", "-strokewidth", "1", "-draw",
                       f"rectangle {pin_x - 96:.0f},{pin_y - 34:.0f} {pin_x:.0f},{pin_y - 12:.0f}"]
    close.text(pin_x - 90, pin_y - 33, f"ch{channel}_ready")

    # Add a legend on the east side
    entries = [
        (register_colour, False, f"{len(registers)} port registers"),
        (ready_colour, True, f"{len(ready_buffers)} ready buffers and inverters, and their nets"),
        (select_colour, True, f"{len(select_cells)} select cells on ready, {len(selecting)} driving port registers"),
        (delay_colour, True, f"{len(framed_delay_cells)} delay cells, {len(tree) - len(ready_buffers)} on ready"),
        (clock_colour, True, f"{len(leaf_buffers)} clock leaf buffers and their nets"),
        (pin_colour, True, f"ch{channel}_ready pin"),
    ]
    legend_x = pixels_x + 16
    legend = ["-background", "white", "-gravity", "east", "-splice", "480x0", "-gravity", "northwest"]
    legend += ["-stroke", "none", "-fill", "black", "-pointsize", "18", "-annotate", f"+{legend_x}+12",
               f"Channel {channel} port group"]
    for index, (colour, filled, words) in enumerate(entries):
        row_y = 48 + index * 26
        legend += ["-fill", colour if filled else "none", "-stroke", "black" if filled else colour,
                   "-strokewidth", "1" if filled else "2", "-draw",
                   f"rectangle {legend_x},{row_y + 3} {legend_x + 26},{row_y + 15}"]
        legend += ["-stroke", "none", "-fill", "black", "-pointsize", "15", "-annotate",
                   f"+{legend_x + 38}+{row_y}", words]
    notes = [f"{width:.1f} x {height:.1f} um, {resolution * 1000:.1f} nm a pixel",
             f"from {os.path.basename(args.layout)}"]
    for index, words in enumerate(notes):
        legend += ["-annotate", f"+{legend_x}+{48 + (len(entries) + index) * 26 + 8}", words]
    group_picture = os.path.join(args.out_dir, "pbuf_2_2_port_group.png")
    finish(["convert", close_plain], 55, close.commands + legend, group_picture)
    print(f"Wrote {group_picture}, {width:.1f} x {height:.1f} um from "
          f"({microns(frame[0]):.1f}, {microns(frame[1]):.1f}) at {resolution * 1000:.1f} nm a pixel")
    print(f"  {len(registers)} port registers")
    print(f"  {len(ready_buffers)} ready buffers and inverters from ch{channel}_ready")
    print(f"  {len(select_cells)} select cells on ready, {len(selecting)} of them driving port registers")
    print(f"  {len(framed_delay_cells)} delay cells")
    print(f"  {len(leaf_buffers)} clock leaf buffers and {len(clock_shapes)} wire and via shapes of their nets")
    print(f"  ch{channel}_ready pin at ({microns(pin_box[0]):.2f}, {microns(pin_box[1]):.2f})")
