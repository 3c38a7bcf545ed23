"""Two DEF files are the same, line for line. Prints 'PASS identical' or
'FAIL different' with both paths and the first differing lines, and exits
1 on a difference or on a file that can't be read or holds no DESIGN line."""
import itertools
import sys

SHOWN = 5


def read_lines(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f"FAIL {path} can't be read: {error.strerror}")
        sys.exit(1)
    if not any(line.startswith("DESIGN ") for line in lines):
        print(f"FAIL {path} holds no DESIGN line")
        sys.exit(1)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_same.py FIRST.def SECOND.def")
    first, second = sys.argv[1:]
    first_lines = read_lines(first)
    second_lines = read_lines(second)

    differing = []
    pairs = itertools.zip_longest(first_lines, second_lines, fillvalue="(end of file)")
    for number, (line, other) in enumerate(pairs, 1):
        if line != other:
            differing.append((number, line, other))
    if not differing:
        print(f"PASS identical: {first} and {second} ({len(first_lines)} lines)")
        sys.exit(0)

    count = "1 line differs" if len(differing) == 1 else f"{len(differing)} lines differ"
    print(f"FAIL different: {first} and {second}, {count}, "
          f"the first at line {differing[0][0]} ({len(first_lines)} and {len(second_lines)} lines)")
    for number, line, other in differing[:SHOWN]:
        print(f"  line {number}:")
        print(f"    < {line.strip()}")
        print(f"    > {other.strip()}")
    sys.exit(1)


if __name__ == "__main__":
    main()
