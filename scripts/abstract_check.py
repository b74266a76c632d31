import glob
import os
import re
import sys

failures = []
items = 0


def verdict(passed, text):
    global items
    items += 1
    if not passed:
        failures.append(text)
    print(f"abstract_check: {'PASS' if passed else 'FAIL'} {text}")


def stop(reason):
    print(f"abstract_check: FAIL {reason}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read().split("\n")


# abstract LEF
# Only the statements that an abstract of one macro holds are read. Any other line inside the
# macro stops the check, so that a shape the parser does not know is never taken as absent.
def read_lef(path):
    scale = None
    size = None
    pins = {}
    obstructions = {}
    macro = None
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        head = words[0]
        try:
            if head == "DATABASE" and words[1] == "MICRONS":
                scale = int(words[2])
            elif macro is None:
                if head == "MACRO":
                    macro = words[1]
                elif head not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "END"):
                    raise ValueError
            elif head == "END" and len(words) == 2 and words[1] == macro and section is None:
                macro = "done"
            elif macro == "done":
                if words != ["END", "LIBRARY"]:
                    raise ValueError
            elif section is None:
                if head == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    section = "pin"
                    layer = None
                elif head == "OBS":
                    section = "obs"
                    layer = None
                elif head not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                    raise ValueError
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT" and layer is not None:
                box = tuple(round(float(value) * scale) for value in words[1:5])
                if section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    pin["shapes"].append((layer, box))
            elif section == "pin" and head == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and head == "USE":
                pin["use"] = words[1]
            elif section == "pin" and head in ("SHAPE", "PORT"):
                pass
            elif head == "END" and section == "pin" and len(words) == 2:
                section = None
            elif head == "END" and section == "pin" and len(words) == 1:
                layer = None
            elif head == "END" and section == "obs" and len(words) == 1:
                section = None
            else:
                raise ValueError
        except (ValueError, IndexError, TypeError):
            stop(f"{path} line {number} not understood: {line.strip()}")
    if scale is None or size is None or macro != "done":
        stop(f"{path} has no complete macro with units and size")
    width, height = (round(value * scale) for value in size)
    return scale, width, height, pins, obstructions


# ports of the netlist, one name per bit
def read_ports(path):
    ports = {}
    inside = False
    for line in read(path):
        if line.startswith("module boundary_handler "):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        stop(f"{path} has no ports of module boundary_handler")
    return ports


# the union of boxes covers the area, checked cell by cell on their own edges
def uncovered(area, boxes):
    left, bottom, right, top = area
    xs = sorted({left, right} | {x for box in boxes for x in (box[0], box[2]) if left < x < right})
    ys = sorted({bottom, top} | {y for box in boxes for y in (box[1], box[3]) if bottom < y < top})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(b[0] <= x0 and b[2] >= x1 and b[1] <= y0 and b[3] >= y1 for b in boxes):
                holes.append((x0, y0, x1, y1))
    return holes


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


if len(sys.argv) != 3:
    stop("usage: abstract_check.py LEF NETLIST")
scale, width, height, pins, obstructions = read_lef(sys.argv[1])
ports = read_ports(sys.argv[2])
die = (0, 0, width, height)
print(f"abstract_check: {sys.argv[1]}, {width / scale:.3f} x {height / scale:.3f} um, "
      f"{len(pins)} pins; {sys.argv[2]}, {len(ports)} port bits")

# M7 tracks of the platform
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
tracks = "\n".join(read(os.path.join(platform, "openRoad", "make_tracks.tcl")))
match = re.search(r"make_tracks M7 .*-x_offset (\S+) -x_pitch (\S+)", tracks)
technology = glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))
if not match or len(technology) != 1:
    stop(f"no M7 tracks in {platform}/openRoad/make_tracks.tcl or no single technology LEF")
offset, pitch = (round(float(value) * scale) for value in match.groups())
layer_text = "\n".join(read(technology[0]))
match = re.search(r"LAYER M7\s*\n(?:(?!END M7).)*?WIDTH (\S+) ;", layer_text, re.S)
if not match:
    stop(f"no M7 width in {technology[0]}")
half_width = round(float(match.group(1)) * scale) // 2

# reserved M7 bands
# Bands of 8 tracks in every 24 from the first track, as long as a whole band fits on the die.
bands = []
track = offset
while track + 7 * pitch + half_width <= width:
    bands.append((track - half_width, 0, track + 7 * pitch + half_width, height))
    track += 24 * pitch
band_width = (7 * pitch + 2 * half_width) / scale
verdict(len(bands) > 0, f"{len(bands)} reserved M7 bands of {band_width:.3f} um every {24 * pitch / scale:.3f} um "
        f"from x = {(offset - half_width) / scale:.3f} um")
m7 = obstructions.get("M7", [])
blocked = [(box, band) for box in m7 for band in bands if overlaps(box, band)]
verdict(not blocked, f"{len(blocked)} of {len(m7)} M7 obstructions over a reserved band"
        + "".join(f"; {' '.join(f'{v / scale:.3f}' for v in box)} over band at {band[0] / scale:.3f}"
                  for box, band in blocked[:3]))
gaps = []
edge = 0
for band in bands + [(width, 0, width, height)]:
    if band[0] > edge:
        gaps.append((edge, 0, band[0], height))
    edge = max(edge, band[2])
open_gaps = [gap for gap in gaps if uncovered(gap, m7)]
verdict(bool(m7) and not open_gaps,
        f"M7 obstructed between the bands, {len(gaps) - len(open_gaps)} of {len(gaps)} gaps")
track_count = (width - offset) // pitch + 1
reserved = sum(1 for i in range(track_count)
               if any(band[0] <= offset + i * pitch <= band[2] for band in bands)
               and not any(box[0] < offset + i * pitch < box[2] for box in m7))
verdict(reserved == 8 * len(bands), f"{reserved} of {track_count} M7 tracks free for the top "
        f"({100 * reserved / track_count:.1f}%)")

# the block's own layers
for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M8"):
    holes = uncovered(die, obstructions.get(name, []))
    verdict(not holes, f"{name} obstructed over the whole block" + (f", {len(holes)} holes" if holes else ""))
verdict("M9" not in obstructions, "no M9 obstruction beside the supply pins")

# signal pins by edge, layer and order
# Buses run from bit 0 upwards, south to north on the west and east edges and west to east
# on the north edge.
def bits(name):
    found = [port for port in ports if re.fullmatch(re.escape(name) + r"\[\d+\]", port)]
    return sorted(found, key=lambda port: int(port[len(name) + 1:-1]))


results = bits("out_data")
edges = {
    "west": (("M4", "M6"), ["ref_valid", "ref_ready"] + bits("ref_data")
             + ["pix_sol", "pix_valid", "pix_ready"] + bits("pix_data")),
    "east": (("M4", "M6"), results[:len(results) // 2] + ["out_valid", "out_ready"]
             + results[len(results) // 2:]),
    "north": (("M5",), bits("cfg_rdata") + ["cfg_ack", "cfg_req", "cfg_write"] + bits("cfg_addr")
              + ["cfg_rst_n", "cfg_clk", "clk", "rst_n", "scan_en"] + bits("cfg_wdata")
              + bits("scan_in") + bits("scan_out")),
}
planned = [name for _, names in edges.values() for name in names]
verdict(sorted(planned) == sorted(ports), f"the pin table names the netlist's {len(ports)} port bits"
        + "".join(f"; {name} {'not in the table' if name in ports else 'not in the netlist'}"
                  for name in sorted(set(planned) ^ set(ports))[:5]))
for side, (layers, names) in edges.items():
    wrong = []
    along = []
    for name in names:
        pin = pins.get(name)
        if pin is None:
            wrong.append(f"{name} has no pin")
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(ports.get(name))
        if direction and pin["direction"] != direction:
            wrong.append(f"{name} is {pin['direction']}, the netlist has {direction}")
        for layer, box in pin["shapes"]:
            touches = {"west": box[0] == 0, "east": box[2] == width, "north": box[3] == height}[side]
            inside = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height
            if layer not in layers or not touches or not inside:
                wrong.append(f"{name} on {layer} at {' '.join(f'{v / scale:.3f}' for v in box)}")
        box = pin["shapes"][0][1]
        along.append(box[1] if side in ("west", "east") else box[0])
    ordered = all(a < b for a, b in zip(along, along[1:]))
    verdict(not wrong and ordered, f"{side} edge, {len(names)} pins on {' and '.join(layers)} in the table's order"
            + ("" if ordered else ", out of order") + "".join(f"; {text}" for text in wrong[:5])
            + (f"; {len(wrong) - 5} more" if len(wrong) > 5 else ""))
signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
extra = sorted(set(signal) - set(ports))
verdict(not extra, f"{len(signal)} signal pins in the abstract, none beyond the netlist"
        + "".join(f"; {name}" for name in extra[:5]))

# supply pins
supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = supplies.get(name)
    layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
    verdict(pin is not None and pin["use"] == use and layers == ["M9"],
            f"{name} pin, use {pin['use'] if pin else 'none'}, {len(pin['shapes']) if pin else 0} shapes on "
            f"{' '.join(layers) or 'no layer'}")
verdict(sorted(supplies) == ["VDD", "VSS"], f"supply pins {' '.join(sorted(supplies)) or 'none'}")

if failures:
    stop(f"abstract check, {len(failures)} of {items} items failed")
print("abstract_check: pass")
