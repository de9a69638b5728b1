#!/usr/bin/env python3
# Moved pin for the pin comparison's bad case

import re
import sys
from pathlib import Path

source, name, shift, output = sys.argv[1:]
text = Path(source).read_text()

# Take the units and the pin's statement
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
if units is None or pins is None:
    sys.exit(f"{source} has no units or no pins")
statement = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;", pins.group(1), re.S | re.M)
if statement is None:
    sys.exit(f"{source} has no pin {name}")

# Move it east along its edge
step = round(float(shift) * int(units.group(1)))
place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
moved, count = place.subn(lambda match: f"+ {match[1]} ( {int(match[2]) + step} {match[3]} )", statement.group(0))
if count != 1:
    sys.exit(f"{name} in {source} has {count} places")
start = pins.start(1) + statement.start()
end = pins.start(1) + statement.end()
Path(output).write_text(text[:start] + moved + text[end:])
print(f"moved {name} {shift} um east in {output}")
