#!/usr/bin/env python3
import re
import sys

SORTED_SECTIONS = ("COMPONENTS", "NETS")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def entries_of(lines):
    entries = []
    for line in lines:
        if line.lstrip().startswith("- "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            raise SystemExit(f"canonical_def: text ahead of the first entry: {line.strip()}")
    return entries


def sorted_net(entry):
    text = " ".join(part.strip() for part in entry)
    fields = re.match(r"- (\S+)\s*(.*)$", text)
    if not fields:
        raise SystemExit(f"canonical_def: unparsed net: {text[:200]}")
    name, rest = fields.groups()

    # Connections stand ahead of the first option or the closing semicolon
    cut = min(position for position in (rest.find("+"), rest.find(";"), len(rest)) if position >= 0)
    head, tail = rest[:cut], rest[cut:]
    connections = CONNECTION.findall(head)
    if CONNECTION.sub("", head).strip():
        raise SystemExit(f"canonical_def: unparsed connections of net {name}: {head[:200]}")
    connections.sort()
    joined = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    return name, f"    - {name} {joined} {tail.strip()}\n"


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()

    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and words[0] in SORTED_SECTIONS and not line.startswith(" "):
            section = words[0]
            end = index + 1
            while not lines[end].startswith(f"END {section}"):
                end += 1
            entries = entries_of(lines[index + 1:end])
            if len(entries) != int(words[1]):
                raise SystemExit(f"canonical_def: {section} declares {words[1]} entries and holds {len(entries)}")
            if section == "NETS":
                keyed = [sorted_net(entry) for entry in entries]
            else:
                keyed = [(entry[0].split()[1], "".join(entry)) for entry in entries]
            names = [name for name, _ in keyed]
            if len(set(names)) != len(names):
                raise SystemExit(f"canonical_def: {section} holds a name twice")
            output.append(line)
            output.extend(text for _, text in sorted(keyed))
            output.append(lines[end])
            index = end + 1
            continue
        output.append(line)
        index += 1

    for section in SORTED_SECTIONS:
        if not any(text.startswith(f"{section} ") for text in output):
            raise SystemExit(f"canonical_def: no {section} section in {source}")
    with open(target, "w") as handle:
        handle.writelines(output)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: canonical_def.py SOURCE.def TARGET.def")
    main(sys.argv[1], sys.argv[2])
