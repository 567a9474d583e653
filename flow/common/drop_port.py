#!/usr/bin/env python3
import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if re.sub(r"\\|\s", "", name) != port]
    if len(kept) == len(names):
        raise ValueError(f"port {port} not in the module header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(drop_port(text, port))


if __name__ == "__main__":
    main()
