#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py: turn output ports of a netlist into wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 5 or sys.argv[1] != "--top":
        sys.exit("usage: drop_outputs.py --top MODULE IN.v OUT.v PORT...")
    top, source, target, ports = sys.argv[2], sys.argv[3], sys.argv[4], set(sys.argv[5:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs.py: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs.py: {', '.join(sorted(missing))} not ports of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # declarations of the dropped ports become wires
    found = set()
    def declare(match):
        if match.group(3) in ports:
            found.add(match.group(3))
            return match.group(1) + "wire" + match.group(2) + match.group(3) + match.group(4)
        return match.group(0)
    body = re.sub(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(\w+)(\s*;)", declare, body, flags=re.M)
    if found != ports:
        sys.exit(f"drop_outputs.py: no output declaration for {', '.join(sorted(ports - found))}")

    text = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
