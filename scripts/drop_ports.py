#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

Used before an equivalence check of a routed netlist, whose scan outputs
carry the chains that the RTL ties low:
    drop_ports.py IN.v OUT.v TOP PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {top}")
    text = text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
