"""Copy of a netlist in which one register has lost its reset."""

import re
import sys


def main():
    source, target, register = sys.argv[1:4]
    text = open(source).read()
    start = text.find(f"\\{register} ")
    if start < 0:
        sys.exit(f"no register {register} in {source}")
    end = text.index(");", start)
    cell = text[start:end]
    output = re.search(r"\.QN\(([^)]*)\)", cell)
    data = re.search(r"\.D\(([^)]*)\)", cell)
    if not output or not data:
        sys.exit(f"{register} has no D and QN connections")
    # D from its own QN: the register toggles whatever it held, so an X from
    # power-up never clears
    changed = cell[:data.start(1)] + output.group(1) + cell[data.end(1):]
    open(target, "w").write(text[:start] + changed + text[end:])
    print(f"{register}: D from {data.group(1).strip()} to its own QN {output.group(1).strip()}")


if __name__ == "__main__":
    main()
