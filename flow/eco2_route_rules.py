# =============================================================================
# eco2_route_rules.py : new rule markers of the change and keepouts
# =============================================================================

import collections
import json
import os
import re
import sys

work = os.environ["ECO2_ROUTE_WORK"]
round_number = int(os.environ["ECO2_ROUTE_ROUND"])

HEAD = re.compile(r"violation type: (.+)$")
SOURCES = re.compile(r"\s+srcs:(.*)$")
BOX = re.compile(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def fail(message):
    sys.exit("eco2_route: " + message)


def read(name):
    path = os.path.join(work, name)
    if not os.path.exists(path):
        fail("%s is missing" % path)
    markers = []
    kind = sources = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if HEAD.match(line):
                if kind is not None:
                    fail("%s line %d: marker without a box" % (path, number))
                kind, sources = HEAD.match(line).group(1), None
            elif SOURCES.match(line) and kind is not None and sources is None:
                sources = tuple(sorted(SOURCES.match(line).group(1).split()))
            elif BOX.match(line) and sources is not None:
                found = BOX.match(line)
                markers.append((kind, found.group(5), found.groups()[:4], sources))
                kind = sources = None
            else:
                fail("%s line %d not understood: %s" % (path, number, line))
    if kind is not None:
        fail("%s ends inside a marker" % path)
    return markers


# -----------------------------------------------------------------------------
# Markers of the result that release 2.0 has not
# -----------------------------------------------------------------------------

start = read("check_start.rpt")
result = read("check_result.rpt")
left = collections.Counter(start)
new = []
for marker in result:
    if left[marker] > 0:
        left[marker] -= 1
    else:
        new.append(marker)

with open(os.path.join(work, "plan.json")) as stream:
    changed = set(json.load(stream)["plan"])

# -----------------------------------------------------------------------------
# Keepouts for the next round
# -----------------------------------------------------------------------------

# Only a corner too near the held wire of an unchanged net is repaired, since
# that is the one rule that the router does not check against special shapes.
# Anything else, or a keepout that did not help, stops the stage.
keepout_file = os.path.join(work, "keepouts.json")
keepouts = []
if os.path.exists(keepout_file):
    with open(keepout_file) as stream:
        keepouts = json.load(stream)
known = {(entry["net"], entry["layer"], tuple(entry["box"])) for entry in keepouts}

added = []
unrepaired = []
for kind, layer, box, sources in new:
    nets = [source[4:] for source in sources if source.startswith("net:")]
    held = [net for net in nets if net not in changed]
    if kind != "Corner Spacing" or len(nets) != len(sources) or not held or len(held) == len(nets):
        unrepaired.append((kind, layer, box, sources))
        continue
    for net in held:
        if (net, layer, box) in known:
            unrepaired.append((kind, layer, box, sources))
            continue
        known.add((net, layer, box))
        added.append({"net": net, "layer": layer, "box": list(box), "round": round_number})

with open(keepout_file, "w") as stream:
    json.dump(keepouts + added, stream, indent=1)

# -----------------------------------------------------------------------------
# Report section
# -----------------------------------------------------------------------------

lines = ["Round %d: %d markers on release 2.0, %d on the result, %d new, %d keepouts added"
         % (round_number, len(start), len(result), len(new), len(added))]
for kind, layer, box, sources in new:
    lines.append("  %-16s %-3s %s  %s" % (kind, layer, " ".join(box), " ".join(sources)))
with open(os.path.join(work, "rules_%d.txt" % round_number), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))

if unrepaired:
    fail("%d new rule markers cannot be repaired by a keepout, first %s on %s at %s"
         % (len(unrepaired), unrepaired[0][0], unrepaired[0][1], " ".join(unrepaired[0][2])))
with open(os.path.join(work, "rules_status.txt"), "w") as stream:
    stream.write("%d\n" % len(added))
