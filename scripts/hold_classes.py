import argparse
import re
import sys

WEST = r"(u_edge_west|u_relay_west|u_fabric_reset|u_aon)/"
EAST = r"(u_edge_east|u_relay_east)/"
NORTH = r"(gen_north\[\d+\]\.u_north|gen_relay\[\d+\]\.u_relay)/"
STRIP = "(" + WEST + "|" + EAST + "|" + NORTH + ")"
RELAY = r"(u_relay_west|u_relay_east|gen_relay\[\d+\]\.u_relay)/"
TILE = r"u_tile_\d+/"
TILE_PIN = r"u_tile_\d+/[^/]+$"
PORT = r"[^/]+$"

# CLASSES
# Each class is a launch pattern and a capture pattern on the endpoint's worst path in the views.
CLASSES = [
    ("tile to west strip", TILE, WEST),
    ("tile to east strip", TILE, EAST),
    ("tile to north strip", TILE, NORTH),
    ("tile to tile", TILE, TILE_PIN),
    ("request inputs", r"tap_\w+\[\d+\]$", TILE_PIN),
    ("stream inputs", r"(eb|wb)_in_\w+\[\d+\]$", STRIP),
    ("ring and scan inputs", r"(ring_in_\w+|scan_in|scan_in_aon)(\[\d+\])?$", STRIP),
    ("west strip to tile", WEST, TILE_PIN),
    ("east strip to tile", EAST, TILE_PIN),
    ("north strip to tile", NORTH, TILE_PIN),
    ("relay copies", STRIP, RELAY),
    ("strips' own", STRIP, "(?!" + RELAY + ")" + STRIP),
    ("outputs", r"(" + TILE + "|" + STRIP + ")", PORT),
]


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


def read_table(name, columns):
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail("input: cannot read %s (%s)" % (name, error.strerror))
    if not lines or len(lines[0].split("\t")) != columns:
        fail("input: %s has no header of %d columns" % (name, columns))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = fields[1:-1] + [float(fields[-1])]
        except (ValueError, IndexError):
            fail("input: %s line %d is not parsed: %s" % (name, number, line))
    if not rows:
        fail("input: %s has no rows" % name)
    return rows


def read_signoff(name):
    rows = {}
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        fail("input: cannot read %s (%s)" % (name, error.strerror))
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["slack", "min"]:
            rows[fields[5]] = float(fields[4]) * 1000.0
    if not rows:
        fail("input: no hold slack in %s" % name)
    return rows


def classify(start, end):
    found = [name for name, launch, capture in CLASSES
             if re.match(launch, start) and re.match(capture, end)]
    return found[0] if len(found) == 1 else None


def capture_of(end):
    if re.match(TILE_PIN, end):
        return end.split("/")[0] + "/clk"
    if "/" not in end:
        return None
    return end.rsplit("/", 1)[0] + "/CLK"


parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--flow", action="append", default=[])
parser.add_argument("--buffers")
parser.add_argument("--near", type=float, default=25.0)
parser.add_argument("--guard", type=float, default=4.0)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# VIEWS AGAINST SIGN-OFF
views = read_table(arguments.views, 3)
if arguments.signoff == "none":
    print("Views against sign-off: not compared, no sign-off run read these views; the views session stands for sign-off")
    signoff = {end: slack for end, (start, slack) in views.items()}
else:
    signoff = read_signoff(arguments.signoff)
missing = sorted(set(signoff) ^ set(views))
if missing:
    fail("views: %d endpoints not in both the views table and sign-off's, first %s" % (len(missing), missing[0]))
if arguments.signoff != "none":
    difference, where = max((abs(views[end][1] - signoff[end]), end) for end in views)
    worst_view = min(views, key=lambda end: views[end][1])
    print("Views against sign-off: %d endpoints, largest difference %.4f ps at %s; worst %+.4f ps at %s (sign-off %+.4f)"
          % (len(views), difference, where, views[worst_view][1], worst_view, signoff[worst_view]))
    if difference > 0.05:
        fail("views: the session differs from sign-off by %.4f ps at %s" % (difference, where))

# OTHER ANALYSES
flat = read_table(arguments.flat, 2)
flows = []
for item in arguments.flow:
    stage, _, name = item.partition("=")
    flows.append((stage, read_table(name, 3)))
for label, table in [("flat", flat)] + flows:
    unmatched = [end for end in views if end not in table]
    if unmatched:
        fail("%s: %d endpoints of the views not matched, first %s" % (label, len(unmatched), unmatched[0]))

# ENDPOINTS
rows = []
unclassified = []
for end, (start, slack) in views.items():
    name = classify(start, end)
    if name is None:
        unclassified.append((end, start))
        continue
    row = {"class": name, "endpoint": end, "startpoint": start, "signoff": slack, "flat": flat[end][0]}
    row["error"] = slack - row["flat"]
    for stage, table in flows:
        row["flow " + stage] = table[end][1]
        row["loss " + stage] = table[end][1] - slack
    rows.append(row)

columns = ["class", "endpoint", "startpoint", "signoff", "flat", "error"]
for stage, _ in flows:
    columns += ["flow " + stage, "loss " + stage]
with open(arguments.out + "_endpoints.tsv", "w") as table:
    table.write("\t".join(column.replace(" ", "_") for column in columns) + "\n")
    for row in sorted(rows, key=lambda row: (row["class"], row["signoff"])):
        table.write("\t".join(row[column] if isinstance(row[column], str) else "%.2f" % row[column]
                              for column in columns) + "\n")

# HOLD BUFFERS
classes = {row["endpoint"]: row["class"] for row in rows}
buffers = {}
if arguments.buffers:
    try:
        listing = open(arguments.buffers).read().splitlines()
    except OSError as error:
        fail("input: cannot read %s (%s)" % (arguments.buffers, error.strerror))
    for line in listing[1:]:
        buffer, _, sinks = line.partition("\t")
        reached = {classes.get(sink.replace("\\", ""), "logic or unclassified") for sink in sinks.split()}
        key = reached.pop() if len(reached) == 1 else "more than one class"
        buffers[key] = buffers.get(key, 0) + 1

# SUMMARY
names = [name for name, _, _ in CLASSES]
lines = []
header = ["class", "endpoints", "sign-off worst", "flat worst", "view error worst",
          "view error, sign-off < %g ps" % arguments.near]
for stage, _ in flows:
    header.append("loss at %s worst" % stage)
    header.append("loss at %s, sign-off < %g ps" % (stage, arguments.near))
header.append("hold buffers")
header.append("margin")
lines.append("\t".join(header))
for name in names:
    members = [row for row in rows if row["class"] == name]
    if not members:
        lines.append("\t".join([name, "0"] + ["none"] * (len(header) - 2)))
        continue

    def worst(key, pick, among=members):
        if not among:
            return "none"
        row = pick(among, key=lambda row: row[key])
        return "%+.1f %s" % (row[key], row["endpoint"])

    near = [row for row in members if row["signoff"] < arguments.near]
    fields = [name, str(len(members)), worst("signoff", min), worst("flat", min), worst("error", max),
              worst("error", max, near)]
    for stage, _ in flows:
        fields.append(worst("loss " + stage, max))
        fields.append(worst("loss " + stage, max, near))
    fields.append(str(buffers.get(name, 0)) if arguments.buffers else "not counted")

    # The repair acts only near the margin, so error and loss come from the endpoints within the
    # near window of failing at sign-off, or from every endpoint where none is.
    basis = near or members
    error = max(row["error"] for row in basis)
    loss = max([row["loss " + stage] for row in basis for stage, _ in flows] + [0.0])
    fields.append("%.1f = %.1f + %.1f + %.1f%s" % (max(error, 0.0) + loss + arguments.guard, max(error, 0.0), loss,
                                                   arguments.guard, "" if near else " (no endpoint near)"))
    lines.append("\t".join(fields))
for key in sorted(set(buffers) - set(names)):
    lines.append("hold buffers reaching %s: %d" % (key, buffers[key]))

# SHARED CAPTURE
owners = {}
for row in rows:
    clock_pin = capture_of(row["endpoint"])
    if clock_pin:
        owners.setdefault(clock_pin, set()).add(row["class"])
shared = {pin: found for pin, found in owners.items() if len(found) > 1}
lines.append("capture clock pins: %d, shared between classes: %d" % (len(owners), len(shared)))
groups = {}
for pin, found in shared.items():
    groups.setdefault(" + ".join(sorted(found)), []).append(pin)
for group, pins in sorted(groups.items()):
    lines.append("  %4d  %s (first %s)" % (len(pins), group, sorted(pins)[0]))
lines.append("unclassified endpoints: %d" % len(unclassified))
for end, start in unclassified[:20]:
    lines.append("  %s from %s" % (end, start))

with open(arguments.out + "_summary.tsv", "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
if unclassified:
    fail("classes: %d endpoints in no class or in more than one" % len(unclassified))
