#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"module\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
    for match in header.finditer(text):
        if match.group(1).strip() != top:
            continue
        names = [name.strip() for name in match.group(2).split(",")]
        missing = [port for port in ports if port not in names]
        if missing:
            raise ValueError(f"module {top} has no port {', '.join(missing)}")
        kept = ", ".join(name for name in names if name not in ports)
        body_start = match.end()
        body_end = text.index("endmodule", body_start)
        body = text[body_start:body_end]
        for port in ports:
            declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
            body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body, count=1)
            if count != 1:
                raise ValueError(f"port {port} of {top} is not declared as an output")
        return text[:match.start()] + f"module {top}({kept});" + body + text[body_end:]
    raise ValueError(f"no module {top}")


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist with some output ports of its top "
                                                 "module turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        sys.exit(f"drop_ports: {error}")
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
