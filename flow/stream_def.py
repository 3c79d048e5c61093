import re
import sys

HALF_WIDTH = 9

point = r"\(\s*(\S+)\s+(\S+)\s*\)"
stub = r"\(\s*(\S+)\s+(\S+)\s+0\s*\)"
end_stub = re.compile(point + r"(\s+)" + stub + r"(?=\s+NEW\s|\s*;)")
dropped = 0


# A last point with no extension that lies within half the narrowest width of
# the point before it is inside that segment's own extension, so leaving it
# out does not change the wire. A wire of only these two points is kept,
# because nothing else draws it: run 78 lost three such 3 nm wires on M2.
first_point = re.compile(r"\bM\d+\s+$")


def drop_stub(match):
    global dropped
    if first_point.search(match.string[max(0, match.start() - 8):match.start()]):
        return match.group(0)
    x, y, space, stub_x, stub_y = match.groups()
    if stub_y == "*":
        start, end = x, stub_x
    elif stub_x == "*":
        start, end = y, stub_y
    else:
        return match.group(0)
    if start == "*" or end == "*" or abs(int(end) - int(start)) >= HALF_WIDTH:
        return match.group(0)
    dropped += 1
    return match.group(0)[: match.start(3) - match.start(0)].rstrip() + space


def main():
    source, target = sys.argv[1:]
    text = open(source).read()
    nets = re.search(r"^NETS .*?^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"stream_def: no NETS section in {source}")
    body = end_stub.sub(drop_stub, nets.group(0))
    with open(target, "w") as out:
        out.write(text[: nets.start()] + body + text[nets.end():])
    print(f"stream_def: {dropped} wire stubs dropped")


main()
