import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# Take the port out of the module header and declare it as a wire.
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {port} is no port of the netlist")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text)
if count != 1:
    sys.exit(f"drop_port: found {count} declarations of {port}")
sys.stdout.write(text)
