#!/usr/bin/env python3
# =============================================================================
# worst_paths_record.py : run record of the worst-path excerpts
# =============================================================================

import sys

flow_dir, run = sys.argv[1], sys.argv[2]
corners = (("slow", "SS"), ("fast", "FF"))
modes = ("func", "shift")

# Header
rule = ".. " + "=" * 74
title = "Worst Paths of Run R%s" % run
lines = [
    rule,
    ".. r%s_worst_paths.rst : worst paths of run R%s by mode and corner" % (run.lower(), run),
    rule,
    "",
    "#" * 34,
    title,
    "#" * 34,
    "",
    "``make worst-paths`` timed run R%s's final database with its SPEF and each" % run,
    "mode's sign-off constraints, one corner per session. The excerpts below are",
    "the five worst endpoints of each path group for setup and for hold, as the",
    "report lists them (times in ps), and ``make worst-paths-record`` copied",
    "them here. The full reports, with the worst path of each check in full, are",
    "written to build/flow/worst_paths_MODE_CORNER.rpt. Paths through the SRAMs",
    "rest on their typical-only views and are estimates.",
    "",
]

# One section a mode and corner
section = 0
for mode in modes:
    for corner, corner_name in corners:
        section += 1
        path = "%s/worst_paths_%s_%s.rpt" % (flow_dir, mode, corner)
        report = open(path).read().split("\n")
        heading = "%d. Mode %s, %s" % (section, mode, corner_name)
        lines += [heading, "=" * len(heading), ""]
        for kind in ("Setup", "Hold"):
            marker = "%s, five worst endpoints of each path group" % kind
            if marker not in report:
                sys.exit("worst_paths_record: no %s table in %s" % (kind.lower(), path))
            table = []
            for line in report[report.index(marker) + 2:]:
                if not line.strip():
                    break
                table.append(line)
            if len(table) < 3:
                sys.exit("worst_paths_record: empty %s table in %s" % (kind.lower(), path))
            lines.append("The five worst %s endpoints of each path group at %s:" % (kind.lower(), corner_name))
            lines += ["", ".. code-block:: text", ""]
            lines += ["   " + line for line in table]
            lines.append("")

print("\n".join(lines).rstrip())
