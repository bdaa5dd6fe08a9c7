"""Hand mutants of the release 3.4 floor rule, listed in a tab-separated file.

  hand_mutant.py list LIST              prints the name and bench run of each mutant, tab-separated
  hand_mutant.py apply LIST NAME IN OUT writes IN with the mutant's change to OUT

A list line holds the name, the bench run that must fail, the RTL text, the mutated text and a
description. The RTL text must occur exactly once in IN, and OUT must differ from IN.
"""
import sys


def read_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not all(fields[:3]):
                sys.exit(f"{path}:{number}: expected 5 tab-separated fields, name, run and RTL text not empty")
            mutants.append(fields)
    names = [fields[0] for fields in mutants]
    if not mutants or len(set(names)) != len(names):
        sys.exit(f"{path}: no mutant, or a name given twice")
    return mutants


def main(argv):
    if len(argv) == 3 and argv[1] == "list":
        for name, run, _, _, _ in read_list(argv[2]):
            print(f"{name}\t{run}")
        return
    if len(argv) == 6 and argv[1] == "apply":
        _, _, path, name, source, target = argv
        found = [fields for fields in read_list(path) if fields[0] == name]
        if not found:
            sys.exit(f"{path}: no mutant {name}")
        _, _, original, mutated, _ = found[0]
        with open(source) as handle:
            text = handle.read()
        count = text.count(original)
        if count != 1:
            sys.exit(f"{name}: the RTL text occurs {count} times in {source}, not once")
        changed = text.replace(original, mutated)
        if changed == text:
            sys.exit(f"{name}: the mutant changes nothing")
        with open(target, "w") as handle:
            handle.write(changed)
        return
    sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
