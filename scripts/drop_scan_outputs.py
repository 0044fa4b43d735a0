"""Copy a netlist with the scan outputs turned from ports into wires, for the functional equivalence proof."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module header")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no scan_out port")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"{source}: scan_out declaration not found once")
open(target, "w").write(text)
