import re
import sys

source, target, top, *ports = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# port list of the top
header = re.search(r'^module\s+%s\s*\((.*?)\);' % re.escape(top), text, re.S | re.M)
if not header:
    sys.exit(f"{source}: no module {top}")
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f"{source}: {top} has no port {port}")
kept = ',\n    '.join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# declarations become wires
for port in ports:
    pattern = r'^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;' % re.escape(port)
    text, count = re.subn(pattern, r'\1wire\2 %s;' % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

with open(target, 'w') as handle:
    handle.write(text)
