"""Replace the patch nets' entries of a DEF's NETS section by those of another DEF."""
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no NETS section")
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", match.group(2)):
        if not entry:
            continue
        name = re.match(r"    - (\S+) ", entry)
        if not name or not entry.rstrip().endswith(";"):
            sys.exit(f"{path}: unreadable net entry: {entry[:80]!r}")
        entries[name.group(1)] = entry
        order.append(name.group(1))
    if len(order) != int(match.group(1)):
        sys.exit(f"{path}: {len(order)} net entries, header says {match.group(1)}")
    return match, entries, order


def main():
    base_path, routed_path, nets_path, out_path = sys.argv[1:5]
    base = open(base_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(nets_path) if line.strip()]
    match, entries, order = nets_section(base, base_path)
    _, routed_entries, _ = nets_section(routed, routed_path)
    for name in names:
        if name not in entries or name not in routed_entries:
            sys.exit(f"patch net {name} is missing from one of the DEFs")
        connections = lambda entry: re.findall(r"\( (\S+ \S+) \)", entry.split("+")[0])
        if sorted(connections(entries[name])) != sorted(connections(routed_entries[name])):
            sys.exit(f"patch net {name} connects differently in the two DEFs")
        if "+ ROUTED" not in routed_entries[name] and len(connections(routed_entries[name])) > 1:
            sys.exit(f"patch net {name} is not routed")
        # The scratch session's wider spacing rule is not part of the block.
        entries[name] = re.sub(r" \+ NONDEFAULTRULE \S+", "", routed_entries[name])
    section = f"NETS {len(order)} ;\n" + "".join(entries[name] for name in order) + "END NETS\n"
    open(out_path, "w").write(base[:match.start()] + section + base[match.end():])
    print(f"{len(names)} of {len(order)} nets spliced into {out_path}")


main()
