#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into plain wires."""

import re
import sys


def strip(text, top, names):
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"strip_ports.py: no module {top}")
    close = text.index(");", start.end())
    end = text.index("endmodule", close)
    ports = [port.strip() for port in text[start.end():close].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"strip_ports.py: {top} has no port {' '.join(missing)}")
    header = ",\n    ".join(port for port in ports if port not in names)
    body = text[close:end]
    for name in names:
        body = re.sub(rf"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?{re.escape(name)}\s*;",
                      lambda match: f"wire {match.group(2) or ''}{name};", body, count=1)
    return text[:start.end()] + header + body + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py TOP PORT.. < netlist > copy")
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1], sys.argv[2:]))
