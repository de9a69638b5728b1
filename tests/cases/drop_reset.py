#!/usr/bin/env python3
# Missing reset for the reset simulation's bad case

import sys
from pathlib import Path

folder = Path(sys.argv[1])
files = sys.argv[2:]
target = "rtl/hje_axil_regs.sv"
line = "      bvalid_q <= 1'b0;\n"

# Copy the register file without the reset of the flop behind s_axil_bvalid, the first assignment of it
text = Path(target).read_text()
if line not in text:
    sys.exit(f"{target} has no line {line.strip()}")
copy = folder / Path(target).name
copy.write_text(text.replace(line, "", 1))

# List the copy in place of the original
listed = [str(copy) if name == target else name for name in files]
if str(copy) not in listed:
    sys.exit(f"{target} is not among the files")
(folder / "files.f").write_text("\n".join(listed) + "\n")
print(f"reset of s_axil_bvalid dropped in {copy}")
