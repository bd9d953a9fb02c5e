#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py TOP PORT.. < netlist.v > copy.v")
    top, ports = sys.argv[1], set(sys.argv[2:])
    text = sys.stdin.read()
    head = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not head:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index("endmodule", head.end())
    names = [name.strip() for name in head.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[head.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\b([^;]*?)\b%s\s*;" % re.escape(port), re.M)
        if not declaration.search(body):
            sys.exit(f"drop_ports: {port} is no output of {top}")
        if re.search(r"^\s*wire\b[^;]*\b%s\s*;" % re.escape(port), body, re.M):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(r"\1wire\2%s;" % port, body)
    start = text[:head.start()] + "module %s(%s);" % (top, kept)
    sys.stdout.write(start + body + text[end:])


if __name__ == "__main__":
    main()
