#!/usr/bin/env python3
"""Copy a netlist for equivalence checking without some output ports."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    with open(options.source) as handle:
        text = handle.read()
    end = text.index(");") + 2
    header, body = text[:end], text[end:]
    for port in options.remove_port:
        header = re.sub(rf"\s*{re.escape(port)}\s*,", "", header)
        header = re.sub(rf",\s*{re.escape(port)}\s*\)", ")", header)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv_netlist: no output {port} in {options.source}")
        print(f"equiv_netlist: {port} taken off the ports of {options.source}")
    text = header + body
    with open(options.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
