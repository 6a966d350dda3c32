#!/usr/bin/env python3
"""Copy a flat gate netlist with the named output ports turned into plain wires."""
import re
import sys


def drop_ports(text, names):
    for name in names:
        text = re.sub(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?)(\\?" + re.escape(name) + r")\b", r"wire\1\2", text)
        text = re.sub(r"(module\s+\w+\s*\([^;]*?)\s*,?\s*\b" + re.escape(name) + r"\b\s*(?=[,)])",
                      lambda match: match.group(1), text, count=1, flags=re.S)
    return re.sub(r"\(\s*,", "(", text)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: drop_ports.py PORT... < netlist > copy")
    sys.stdout.write(drop_ports(sys.stdin.read(), sys.argv[1:]))
