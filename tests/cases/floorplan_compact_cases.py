#!/usr/bin/env python3
"""Bad inputs for the derivative's floorplan checks"""

import re
import sys

case, source, target = sys.argv[1:4]
text = open(source).read()

if case == "sram_off_grid":
    # Move the west column's north SRAM half a site west
    text, count = re.subn(r"(- u_seg_ram0\.u_macro \S+ \+ FIXED \( )(\d+)( \d+ \))",
                          lambda m: m.group(1) + str(int(m.group(2)) - 240) + m.group(3), text)
elif case == "sram_off_grid_east":
    # Move the two-SRAM derivative's north SRAM back out to the east core
    # edge, two thirds of a site east of the site grid
    text, count = re.subn(r"(- u_seg_ram\.u_macro \S+ \+ FIXED \( )(\d+)( \d+ \))",
                          lambda m: m.group(1) + str(int(m.group(2)) + 320) + m.group(3), text)
elif case == "region_density":
    # Move every placed cell of the channel into the west region
    def move(match):
        x, y = int(match.group(2)), int(match.group(3))
        if x >= 517680 and 394020 <= y < 671940:
            x = 20160 + (x - 517680) // 2
        return "%s%d %d%s" % (match.group(1), x, y, match.group(4))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    section, count = re.subn(r"(\+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", move, text[start:end])
    text = text[:start] + section + text[end:]
elif case == "netlist_window":
    # Add 200 copies of a scan flop to the floorplan's components, about
    # 13,800 um2, which takes the netlist out of the window of its core
    lines = ["    - extra_flop_%d sg13g2_sdfrbp_1 ;" % index for index in range(200)]
    text, count = re.subn(r"^COMPONENTS (\d+) ;$", lambda m: "COMPONENTS %d ;\n%s" % (int(m.group(1)) + 200, "\n".join(lines)),
                          text, flags=re.M)
elif case == "west_pins_off":
    # Move the west pins 300 um down the edge, away from the input stage
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS")
    pins = text[start:end]
    def shift(match):
        return "%s%d %d%s" % (match.group(1), int(match.group(2)), int(match.group(3)) - 300000, match.group(4))
    blocks = re.split(r"(?=\n\s*- )", pins)
    count = 0
    for index, block in enumerate(blocks):
        if re.match(r"\n\s*- (in_valid|in_i\[|in_q\[)", block):
            blocks[index], done = re.subn(r"(\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+)", shift, block)
            count += done
    text = text[:start] + "".join(blocks) + text[end:]
else:
    sys.exit("unknown case " + case)

if count == 0:
    sys.exit("ERROR: nothing changed in " + source)
open(target, "w").write(text)
print("%s: %d edits into %s" % (case, count, target))
