#!/usr/bin/env python3
# Netlist copy without an output port

import re
import sys

port = sys.argv[1]
top = sys.argv[2] if len(sys.argv) > 2 else "kpse"
text = sys.stdin.read()

# find the top module's header
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: no module {top}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {top} has no port {port}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# keep the net as a wire, so that its drivers stay connected
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")

sys.stdout.write(text)
print(f"drop_port: {port} removed from {top}", file=sys.stderr)
