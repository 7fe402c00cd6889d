import argparse
import re
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--placements", required=True, help="netlist of the top")
parser.add_argument("--out", required=True)
parser.add_argument("sdc", nargs="+", help="stand-alone SDC of each mode")
args = parser.parse_args()

delay_line = re.compile(
    r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
    r" -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$")

modes = []
clocks = {}
delays = {}
directions = {}
for path in args.sdc:
    mode = reference = None
    with open(path) as sdc:
        for line in sdc:
            line = line.rstrip("\n")
            if found := re.match(r"^# mode: (\S+)$", line):
                mode = found[1]
                modes.append(mode)
                clocks[mode] = {}
            elif found := re.match(r"^# reference pin (\S+): clock latency (\S+) ps at SS, (\S+) ps at FF$", line):
                reference = found.groups()
            elif found := re.match(r"^create_clock -name (\S+) -period (\S+) ", line):
                clocks[mode].update(name=found[1], period=float(found[2]))
            elif found := re.match(r"^set_clock_uncertainty -(setup|hold) (\S+) ", line):
                clocks[mode][found[1]] = float(found[2])
            elif line.startswith(("set_input_delay", "set_output_delay")):
                found = delay_line.match(line)
                # rise and fall apart, or another clock, would need columns of their own
                if not found:
                    raise SystemExit(f"{path}: port delay in an unexpected form: {line}")
                direction, value, clock, side, pin, port = found.groups()
                if clock != clocks[mode]["name"] or pin != reference[0]:
                    raise SystemExit(f"{path}: {port} counts from {clock} at {pin}")
                directions[port] = direction
                delays[port, mode, side] = float(value)
    if mode is None or reference is None:
        raise SystemExit(f"{path} names no mode or no reference pin")
    clocks[mode]["reference"] = reference

placements = []
with open(args.placements) as netlist:
    for line in netlist:
        if found := re.match(r"^\s*rsq_egress\s+(\S+)\s*\(", line):
            placements.append(found[1])
if not placements:
    raise SystemExit(f"{args.placements} places no rsq_egress")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def bit_order(port):
    found = re.match(r"^(.*)\[(\d+)\]$", port)
    return (found[1], int(found[2])) if found else (port, -1)


title = "rsq_egress port budget"
lines = [title, "=" * len(title), ""]
placed = ", ".join(sorted(placements, key=bit_order))
text = (
    f"Every placement of rsq_egress in rsq_top ({placed}) has this budget. The figures are those of the "
    f"stand-alone SDCs of the modes {' and '.join(modes)}. Input and output delays count from the clock at the "
    "reference pin, the register clock pin nearest the mean clock arrival inside the partition, whose latency is "
    "given as read on the final layout. Times are in ps."
)
lines += textwrap.wrap(text, 110)
lines += [
    "",
    "Clock",
    "-----",
    "",
]
header = ["mode", "clock", "period", "setup uncertainty", "hold uncertainty", "reference pin", "latency SS", "latency FF"]
rows = []
for mode in modes:
    clock = clocks[mode]
    pin, slow, fast = clock["reference"]
    rows.append([mode, clock["name"], f"{clock['period']:g}", f"{clock['setup']:g}", f"{clock['hold']:g}", pin, slow, fast])
lines += table(header, rows)
lines += ["", "Ports", "-----", ""]

header = ["port", "direction"] + [f"{mode} {side}" for mode in modes for side in ("max", "min")]
rows = []
for port in sorted(directions, key=bit_order):
    row = [port, directions[port]]
    for mode in modes:
        for side in ("max", "min"):
            value = delays.get((port, mode, side))
            if value is None:
                raise SystemExit(f"no {side} delay of {port} in {mode}")
            row.append(f"{value:g}")
    rows.append(row)
lines += table(header, rows)

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{args.out}: {len(rows)} ports, {len(modes)} modes, {len(placements)} placements")
