import re
import sys

source, target = sys.argv[1], sys.argv[2]
ports = sys.argv[3:]
text = open(source).read()

# PORT LIST
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"{source}: not every port of {ports} is in the module header")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# DECLARATIONS
# The port becomes an internal wire, so the cells that drove it stay connected.
for port in ports:
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"wire\1{port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
