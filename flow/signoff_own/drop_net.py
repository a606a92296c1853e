"""Copy a SPEF without the net that connects a given pin (a bad input for
flat timing's parasitic check, flow/own_checks.mk flat-timing-fault).

Usage: drop_net.py IN OUT INSTANCE:PIN
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, wanted = sys.argv[1:]
    names = {}
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        block = None
        section = None
        for line in handle:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                section = "names"
            elif words and words[0] in ("*PORTS", "*D_NET"):
                section = None
            elif section == "names" and len(words) == 2:
                names[words[0]] = words[1]
            if words and words[0] == "*D_NET":
                block = [line]
                continue
            if block is not None:
                block.append(line)
                if words and words[0] == "*END":
                    pins = []
                    for entry in block:
                        parts = entry.split()
                        if len(parts) > 1 and parts[0] == "*I":
                            key, _, pin = parts[1].partition(":")
                            pins.append(names.get(key, key).replace("\\", "") + ":" + pin)
                    if wanted in pins:
                        dropped += 1
                    else:
                        out.writelines(block)
                    block = None
                continue
            out.write(line)
    if dropped != 1:
        sys.exit(f"drop_net: {dropped} nets connect {wanted} in {source}, expected one")
    print(f"drop_net: the net at {wanted} left out of {target}")


if __name__ == "__main__":
    main()
