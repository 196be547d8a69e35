#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_port.py: no module %s in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit("drop_port.py: %s not all in the port list of %s" % (" ".join(ports), top))
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    body_start = header.start()
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        found = declaration.search(text, body_start)
        if not found:
            sys.exit("drop_port.py: no output declaration of %s" % port)
        text = text[:found.start()] + "wire" + found.group(1) + port + ";" + text[found.end():]

    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
