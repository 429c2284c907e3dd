#!/usr/bin/env python3
"""Copy a flat netlist with one input port tied low by a kit tie cell."""

import re
import sys


def main():
    source, top, port, target = sys.argv[1:5]
    text = open(source).read()
    match = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not match:
        sys.exit(f"tie_input: no module {top}")
    start = match.start()
    end = text.index("endmodule", start)
    body = text[start:end]
    header_end = body.index(";")
    header = body[:header_end]

    # Take the port off the header
    header, count = re.subn(r",\s*%s\b(?!\s*\[)" % re.escape(port), "", header, count=1)
    if count == 0:
        header, count = re.subn(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
    if count == 0:
        sys.exit(f"tie_input: {port} is not in the port list of {top}")

    # Declare it as a wire driven by a tie cell
    rest = body[header_end:]
    declaration = re.compile(r"^(\s*)input\s+%s\s*;" % re.escape(port), re.M)
    wire = "" if re.search(r"^\s*wire\s+%s\s*;" % re.escape(port), rest, re.M) else "\\1wire %s;\n" % port
    tie = wire + "\\1sg13g2_tielo %s_tie (\n\\1  .L_LO(%s)\n\\1);" % (port, port)
    rest, count = declaration.subn(tie, rest, count=1)
    if count == 0:
        sys.exit(f"tie_input: no one-bit input {port} in {top}")
    open(target, "w").write(text[:start] + header + rest + text[end:])


main()
