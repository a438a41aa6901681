#!/usr/bin/env python3
import argparse
import re
import sys


def drop_output(text, module, port):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(module), text, re.S)
    if not header:
        sys.exit(f"error: module {module} not found")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"error: module {module} has no endmodule")

    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"error: {port} is not a port of {module}")
    names.remove(port)
    new_header = "module %s(%s);" % (module, ", ".join(names))

    # The port stays as a wire, so that its drivers keep a net.
    body = text[header.end():end]
    declaration = re.compile(r"\boutput\b(\s*(?:wire\b\s*)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
    body, count = declaration.subn(lambda match: "wire%s%s;" % (match.group(1), port), body)
    if count != 1:
        sys.exit(f"error: found {count} output declarations of {port} in {module}, expected one")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.ports:
        text = drop_output(text, args.module, port)
    with open(args.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
