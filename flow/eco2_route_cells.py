# =============================================================================
# eco2_route_cells.py : cell LEFs with one M1 shape for each pin
# =============================================================================

import os
import sys

work = os.environ["ECO2_ROUTE_WORK"]
sources = os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split()

# The router's via-in-pin rule holds a VIA12's M1 enclosure to the box around
# a pin's shapes, so on an L-shaped pin the enclosure could run 11 nm past the
# end of a bar and add M1 to the mask. Each signal pin keeps only its tallest
# M1 bar here, and these copies are read by the routing session alone.
ENCLOSURE = (0.018, 0.022)


def rewrite(lines):
    result = []
    pin = None
    reduced = 0
    for line in lines:
        words = line.split()
        if pin is None:
            if words[:1] == ["PIN"]:
                pin, use, block = words[1], None, [line]
            else:
                result.append(line)
            continue
        block.append(line)
        if words[:1] == ["USE"]:
            use = words[1]
        if words[:2] != ["END", pin]:
            continue

        layer = None
        bars = []
        for index, text in enumerate(block):
            words = text.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M1":
                if len(words) != 6:
                    sys.exit("eco2_route: RECT not understood in pin %s: %s" % (pin, text.strip()))
                xlo, ylo, xhi, yhi = (float(word) for word in words[1:5])
                bars.append((round(yhi - ylo, 4), round(xhi - xlo, 4), index))
        if use == "SIGNAL" and len(bars) > 1:
            height, width, chosen = max(bars)
            if width < ENCLOSURE[0] or height < ENCLOSURE[1]:
                sys.exit("eco2_route: pin %s has no M1 shape that holds a VIA12" % pin)
            layer = None
            for index, text in enumerate(block):
                words = text.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "M1" and index != chosen:
                    continue
                result.append(text)
            reduced += 1
        else:
            result.extend(block)
        pin = None
    if pin is not None:
        sys.exit("eco2_route: pin %s is not closed" % pin)
    return result, reduced


for source in sources:
    with open(source) as stream:
        lines, reduced = rewrite(stream.readlines())
    target = os.path.join(work, os.path.basename(source))
    with open(target, "w") as stream:
        stream.writelines(lines)
    print("eco2_route: %s written, %d pins left with one M1 shape" % (target, reduced))
