# ============================================================================
# eco_untouched.py
# Untouched nets and sections of an ECO, byte for byte
# ============================================================================

"""Check that an ECO changed nothing but its touched nets.

Every line outside NETS (components, pins, special nets) must be the same
in the start and the final DEF, the writer's comment line aside, and so
must the statement of every net that the touched list does not name. A net
that only the final DEF holds must be on the list.
"""

import argparse
import sys


def sections(path):
    """Lines outside NETS, and the statement of each net."""
    outside = []
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# generated-by"):
                continue
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                    outside.append("NETS\n")
                else:
                    outside.append(line)
                continue
            if line.rstrip() == "END NETS":
                inside = False
                outside.append(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                nets[text.split()[1]] = text
                statement = []
    if inside or statement:
        sys.exit(f"FAIL  untouched: {path} ends inside NETS")
    return outside, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--nets", required=True, help="touched nets, the first word of each line")
    args = parser.parse_args()

    touched = set()
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[0] != "lost":
                touched.add(words[0])

    start_outside, start_nets = sections(args.start)
    final_outside, final_nets = sections(args.final)
    problems = []

    if start_outside != final_outside:
        for index, (first, second) in enumerate(zip(start_outside, final_outside)):
            if first != second:
                problems.append(f"line {index + 1} outside NETS differs: {first.strip()[:60]}")
                break
        if len(start_outside) != len(final_outside):
            problems.append(f"{len(start_outside)} lines outside NETS against {len(final_outside)}")

    changed = [name for name, text in start_nets.items()
               if name not in touched and final_nets.get(name) != text]
    for name in changed[:10]:
        problems.append(f"untouched net {name} differs" if name in final_nets else f"net {name} is gone")
    unlisted = [name for name in final_nets if name not in start_nets and name not in touched]
    for name in unlisted[:10]:
        problems.append(f"new net {name} is not on the touched list")

    untouched = len([name for name in start_nets if name not in touched])
    print(f"nets in the start {len(start_nets)}, touched {len(touched)}, untouched {untouched}")
    print(f"untouched nets that differ {len(changed)}, unlisted new nets {len(unlisted)}")
    if problems:
        for line in problems:
            print(f"  {line}")
        print(f"FAIL  untouched: {len(problems)} differences outside the touched nets")
        sys.exit(1)
    print(f"pass  untouched: {untouched} nets and every other section as they were")


if __name__ == "__main__":
    main()
