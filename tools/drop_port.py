#!/usr/bin/env python3
# ============================================================================
# drop_port.py : turns a netlist output port into a wire
# ============================================================================
"""Usage: drop_port.py NETLIST OUT PORT [PORT ...]"""

import re
import sys


def main():
    netlist, out, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(netlist).read()

    # Header port list
    for port in ports:
        text, count = re.subn(r"(\(|,)\s*%s\s*(,|\);)" % re.escape(port),
                              lambda m: m.group(1) if m.group(2) == "," else ");",
                              text, count=1)
        if count != 1:
            sys.exit("drop_port: %s is not in the port list" % port)

        # Declaration becomes a wire
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda m: "wire%s %s;" % (m.group(1) or "", port), text, count=1)
        if count != 1:
            sys.exit("drop_port: no output declaration of %s" % port)

    text = text.replace(",\n);", "\n);").replace("(,", "(")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
