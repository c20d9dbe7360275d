# deliberate test bug: the first placed component of a DEF moves one site east

import pathlib
import re
import sys

definition = pathlib.Path(sys.argv[1])
text = definition.read_text()
start = text.index("\nCOMPONENTS ")
match = re.compile(r"\+ (PLACED|FIXED) \( (\d+) (\d+) \)").search(text, start)
moved = f"+ {match.group(1)} ( {int(match.group(2)) + 460} {match.group(3)} )"
definition.write_text(text[:match.start()] + moved + text[match.end():])
print(f"moved_component: moved the component at ({match.group(2)}, {match.group(3)}) one site east in {definition}")
