#!/usr/bin/env python3
# Wiring of a metal-only revision's DEF against its base's
#
#   scripts/def_wiring_diff.py A.def B.def REWIRED [REROUTED]
#
# REWIRED is the respin's list of rewired pins (instance, master, pin, net in A,
# net in B); REROUTED, where given, lists nets routed again without a change of
# connection. Every section but NETS must be identical, and so must every net
# that the lists do not name, connections and wiring alike.

import hashlib
import re
import sys


# Digests of each top-level section and of each net
def sections(path):
    digests = {}
    nets = {}
    section = None
    net = None
    hasher = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                match = re.match(r"([A-Z]+)\b", line)
                if match and line.rstrip().endswith(";") and re.match(r"[A-Z]+ \d+ ;", line):
                    section = match.group(1)
                    hasher = hashlib.sha1()
                    continue
                digests.setdefault("HEADER", hashlib.sha1()).update(line.encode())
                continue
            if line.startswith(f"END {section}"):
                if section != "NETS":
                    digests[section] = hasher
                section = None
                continue
            if section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                    nets[net] = hashlib.sha1()
                nets[net].update(line.encode())
            else:
                hasher.update(line.encode())
    return {name: value.hexdigest() for name, value in digests.items()}, \
        {name: value.hexdigest() for name, value in nets.items()}


reva, revb, rewired = sys.argv[1:4]
touched = set()
for line in open(rewired):
    fields = line.split()
    if fields:
        touched.update(name for name in fields[3:5] if name != "-")
if len(sys.argv) > 4:
    touched.update(open(sys.argv[4]).read().split())

sections_a, nets_a = sections(reva)
sections_b, nets_b = sections(revb)
failed = False
for name in sorted(set(sections_a) | set(sections_b)):
    same = sections_a.get(name) == sections_b.get(name)
    failed |= not same
    print(f"  {name:<16} {'identical' if same else 'DIFFERENT'}")

changed = sorted(name for name in set(nets_a) | set(nets_b) if nets_a.get(name) != nets_b.get(name))
untouched_changed = [name for name in changed if name not in touched]
print(f"Nets: {len(nets_a)} in A, {len(nets_b)} in B, {len(changed)} changed or new, "
      f"{len(set(nets_a) - set(changed))} identical")
for name in changed:
    state = "new" if name not in nets_a else "gone" if name not in nets_b else "changed"
    print(f"  {state:<8} {name}{'' if name in touched else '   NOT TOUCHED BY THE CHANGE'}")
failed |= bool(untouched_changed)
if failed:
    print("WIRING FAIL")
    sys.exit(1)
print(f"WIRING PASS: {len(changed)} touched nets changed, every other net and section identical")
