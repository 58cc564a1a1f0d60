#!/usr/bin/env python3
# ============================================================================
# remove_spares.py   Copy of a DEF without some spare clusters
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_spares.py CLUSTER_REGEX IN_DEF OUT_DEF")
    pattern, source, target = sys.argv[1:]

    # A cut file keeps its first half only, up to the middle of NETS
    if pattern == "cut":
        text = open(source).read()
        nets = text.index("\nNETS ")
        end = text.index("\nEND NETS")
        open(target, "w").write(text[:(nets + end) // 2])
        return

    spare = re.compile(rf"spare_(?:{pattern})_[a-z0-9]+(?:_\d+)?")
    term = re.compile(rf"\( {spare.pattern} \w+ \) ?")
    removed = 0
    section = None
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "GROUPS") and len(words) == 3:
                section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and spare.fullmatch(words[1]):
                removed += 1
                continue
            elif section == "NETS":
                line = term.sub("", line)
            elif section == "GROUPS":
                line = re.sub(rf"(?<=\s){spare.pattern}(?=\s)", "", line)
            lines.append(line)
    if removed == 0:
        sys.exit(f"remove_spares: no spare cell matches {pattern}")

    with open(target, "w") as handle:
        for line in lines:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                line = f"COMPONENTS {int(match.group(1)) - removed} ;\n"
            handle.write(line)
    print(f"remove_spares: {removed} cells of clusters {pattern} removed")


if __name__ == "__main__":
    main()
