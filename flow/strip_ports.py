#!/usr/bin/env python3
"""Copy a flat gate netlist with the output ports of a name turned into inner wires."""
import re
import sys


def strip(text, name):
    port = re.escape(name)
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + port + r"\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"found {count} declarations of the output {name}")
    header_end = text.index(";")
    header = re.sub(r",\s*\\?" + port + r"\s*(?=[,)])", "", text[:header_end])
    header = re.sub(r"\(\s*\\?" + port + r"\s*,", "(", header)
    if re.search(r"\b" + port + r"\b", header):
        sys.exit(f"{name} is still in the port list")
    return header + text[header_end:]


def main():
    source, target, name = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, name))


if __name__ == "__main__":
    main()
