import argparse
import sys


def sections(path):
    """The DEF's lines outside NETS, and its NETS entries by name, in order."""
    head, nets, tail = [], {}, []
    part = head
    name = None
    with open(path) as source:
        for line in source:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = nets
                continue
            if part is nets:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if line.startswith("    - "):
                    name = line.split()[1].replace("\\", "")
                    if name in nets:
                        sys.exit(f"splice: {path} has net {name} twice")
                    nets[name] = []
                if name is None:
                    sys.exit(f"splice: {path}: cannot read '{line.strip()}' in NETS")
                nets[name].append(line)
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"splice: {path} has no complete NETS section")
    return head, nets, tail


class SpliceError(Exception):
    pass


def splice(patched, routed, start, touched):
    """The patched DEF's lines with the touched nets' wires from the routed DEF."""
    head, nets, tail = patched
    routed_nets = routed[1]
    start_head, start_nets, start_tail = start
    nets = dict(nets)

    # TOUCHED NETS
    for name in sorted(touched):
        if name not in nets or name not in routed_nets:
            raise SpliceError(f"touched net {name} is missing from a DEF")
        if nets[name][0].split("+")[0] != routed_nets[name][0].split("+")[0]:
            raise SpliceError(f"net {name} has other pins in the routed DEF")
        nets[name] = routed_nets[name]
        text = "".join(routed_nets[name])
        if text.split("+")[0].count("(") > 1 and "ROUTED" not in text:
            raise SpliceError(f"touched net {name} has no wires in the routed DEF")

    # EVERY OTHER NET AS IT WAS
    changed = [name for name, lines in nets.items() if name not in touched and start_nets.get(name) != lines]
    if changed:
        raise SpliceError(f"{len(changed)} untouched nets differ from the start, {changed[0]} first")
    missing = sorted(set(start_nets) - set(nets))
    if missing:
        raise SpliceError("nets of the start are missing: " + " ".join(missing[:5]))

    # COMPONENTS, ROWS AND SUPPLIES AS THEY WERE
    # Only the header's net count and the writer's stamp may differ.
    def fixed(lines):
        return [line for line in lines if not line.startswith(("NETS ", "# ")) and "generated-by" not in line]
    if fixed(head) != fixed(start_head) or fixed(tail) != fixed(start_tail):
        raise SpliceError("the patched DEF differs from the start outside NETS")

    lines = list(head)
    for net_lines in nets.values():
        lines.extend(net_lines)
    lines.extend(tail)
    return lines, len(nets) - len(touched), len(set(nets) - set(start_nets))


# Each planted fault must stop the splice with its own message.
def selftest(patched, routed, start, touched):
    head, nets, tail = patched
    held = next(name for name in nets if name not in touched and len(nets[name]) > 1)
    cut = next(name for name in sorted(touched) if "ROUTED" in "".join(routed[1][name]))
    moved = next(index for index, line in enumerate(head) if " + PLACED ( " in line)

    bad_held = dict(nets)
    bad_held[held] = nets[held][:1] + nets[held][2:]
    bad_routed = dict(routed[1])
    bad_routed[cut] = [routed[1][cut][0].split("+")[0] + "+ USE SIGNAL ;\n"]
    bad_head = list(head)
    bad_head[moved] = bad_head[moved].replace(" + PLACED ( ", " + PLACED ( 1", 1)
    cases = [
        ("a held net's wire changed", (head, bad_held, tail), routed, "untouched nets differ"),
        ("a touched net left unrouted", patched, (routed[0], bad_routed, routed[2]), "has no wires"),
        ("a cell moved", (bad_head, nets, tail), routed, "outside NETS"),
    ]
    for what, patched_case, routed_case, message in cases:
        try:
            splice(patched_case, routed_case, start, touched)
        except SpliceError as error:
            if message not in str(error):
                sys.exit(f"splice selftest: {what}: stopped with '{error}', not '{message}'")
            print(f"splice selftest: {what}: stopped as it must ({error})")
            continue
        sys.exit(f"splice selftest: {what}: passed")


def main():
    parser = argparse.ArgumentParser(description="Puts the touched nets' routing into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF from patch.tcl, touched nets without wires")
    parser.add_argument("--routed", required=True, help="DEF from route.tcl")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--touched", required=True, help="list of touched nets")
    parser.add_argument("--output", help="spliced DEF")
    parser.add_argument("--selftest", action="store_true", help="plant faults in the inputs instead")
    args = parser.parse_args()

    with open(args.touched) as source:
        touched = set(source.read().split())
    patched = sections(args.patched)
    routed = sections(args.routed)
    start = sections(args.start)
    if args.selftest:
        selftest(patched, routed, start, touched)
        return
    if not args.output:
        sys.exit("splice: --output is needed")
    try:
        lines, held, new = splice(patched, routed, start, touched)
    except SpliceError as error:
        sys.exit(f"splice: {error}")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"splice: {len(touched)} nets routed again, {held} held, {new} new")


if __name__ == "__main__":
    main()
