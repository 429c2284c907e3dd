#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into a wire."""

import re
import sys


def module_text(text, top):
    match = re.search(r"\bmodule\s+\\?%s\s*[(#;]" % re.escape(top), text)
    if not match:
        sys.exit(f"drop_port: no module {top}")
    end = text.index("endmodule", match.start())
    return match.start(), end


def main():
    if sys.argv[1] == "--ports":
        text = open(sys.argv[2]).read()
        start, end = module_text(text, sys.argv[3])
        for line in re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text[start:end], re.M):
            for name in re.findall(r"([A-Za-z_][A-Za-z0-9_$]*)\s*[,;]", line):
                print(name)
        return
    source, top, port, target = sys.argv[1:5]
    text = open(source).read()
    start, end = module_text(text, top)
    body = text[start:end]
    header_end = body.index(";")
    header = body[:header_end]
    # remove the port from the header list
    header = re.sub(r",\s*%s\b(?!\s*\[)" % re.escape(port), "", header, count=1)
    header = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
    rest = body[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    rest, count = declaration.subn(r"\1wire\2%s;" % port, rest)
    if count == 0:
        sys.exit(f"drop_port: no output {port} in {top}")
    open(target, "w").write(text[:start] + header + rest + text[end:])


main()
