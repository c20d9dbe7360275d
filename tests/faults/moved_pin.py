# deliberate test bug: the abstract's bb_valid pin sits 8 um inside the east edge

import pathlib
import re

abstract = pathlib.Path("build/sdadc_dbe/handoff/sdadc_dbe.lef")
text = abstract.read_text()
start = text.index("  PIN bb_valid")
end = text.index("  END bb_valid", start)


def inward(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0 - 8:.2f} {y0} {x1 - 8:.2f} {y1} ;"


pin = re.sub(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", inward, text[start:end])
abstract.write_text(text[:start] + pin + text[end:])
print(f"moved_pin: moved bb_valid 8 um inside the east edge in {abstract}")
