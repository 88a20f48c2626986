"""Replace the parasitics of chosen nets in a SPEF file by those of another SPEF file.

Used by the ECO stage: the routed extraction stays for every net but the clock nets that the
stage's clock edits made or changed, which take their placement estimate instead. Net names are
compared without escapes. The two files may differ in units (the extraction writes PF and OHM,
the estimate FF and KOHM), so the estimate's capacitances and resistances are scaled to the
extraction's units. A chosen net that the estimate lacks is an error, and so are a file without
nets or units, an unknown unit, a value that cannot be read, and a name map entry or block of
the extraction that cannot be read.

    python3 flow/spef_merge.py EXTRACTED.spef ESTIMATE.spef NETS.txt OUT.spef
"""
import sys


def plain(name):
    return name.replace("\\", "")


def blocks(lines):
    """Yield (start, end) line ranges of each *D_NET block, end exclusive."""
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            if start is not None:
                raise SystemExit(f"spef_merge: *D_NET at line {index + 1} inside a block")
            start = index
        elif line.startswith("*END") and start is not None:
            yield start, index + 1
            start = None
    if start is not None:
        raise SystemExit("spef_merge: last *D_NET block has no *END")


def name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                key, _, value = line.partition(" ")
                if not value:
                    raise SystemExit(f"spef_merge: unreadable name map line '{line}'")
                names[key] = value.strip()
            elif line.strip() == "":
                continue
            else:
                inside = False
        if line.startswith("*D_NET "):
            break
    return names


UNITS = {"C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9},
         "R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}


def units(lines, path):
    """Capacitance and resistance units of a file, in farads and ohms."""
    found = {}
    for line in lines:
        if line.startswith("*D_NET "):
            break
        parts = line.split()
        if parts and parts[0][1:] in UNITS:
            key = parts[0][1:]
            if len(parts) != 3 or parts[2].upper() not in UNITS[key]:
                raise SystemExit(f"spef_merge: unknown unit line '{line}' in {path}")
            found[key] = float(parts[1]) * UNITS[key][parts[2].upper()]
    for key in UNITS:
        if key not in found:
            raise SystemExit(f"spef_merge: no *{key} in {path}")
    return found["C_UNIT"], found["R_UNIT"]


def scaled(block, cap_scale, res_scale):
    """A *D_NET block with its total, *CAP and *RES values scaled."""
    result = []
    section = None
    for line in block:
        parts = line.split()
        try:
            if line.startswith("*D_NET "):
                parts[2] = repr(float(parts[2]) * cap_scale)
                line = " ".join(parts)
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*") and section == "conn":
                if "*L" in parts[3:] or "*S" in parts[3:]:
                    raise SystemExit(f"spef_merge: load or slew on a connection is not carried over: '{line}'")
            elif parts and section in ("cap", "res"):
                parts[-1] = repr(float(parts[-1]) * (cap_scale if section == "cap" else res_scale))
                line = " ".join(parts)
        except (ValueError, IndexError):
            raise SystemExit(f"spef_merge: unreadable line '{line}'")
        result.append(line)
    return result


def net_of(line, names):
    parts = line.split()
    if len(parts) < 3:
        raise SystemExit(f"spef_merge: unreadable net line '{line}'")
    key = parts[1]
    if key.startswith("*") and key[1:].isdigit():
        if key not in names:
            raise SystemExit(f"spef_merge: {key} is not in the name map")
        key = names[key]
    return plain(key)


def main():
    extracted_path, estimate_path, nets_path, out_path = sys.argv[1:5]
    chosen = {plain(line.strip()) for line in open(nets_path) if line.strip()}
    extracted = open(extracted_path).read().split("\n")
    estimate = open(estimate_path).read().split("\n")
    names = name_map(extracted)
    estimate_names = name_map(estimate)
    extracted_cap, extracted_res = units(extracted, extracted_path)
    estimate_cap, estimate_res = units(estimate, estimate_path)
    cap_scale = estimate_cap / extracted_cap
    res_scale = estimate_res / extracted_res

    kept = []
    position = 0
    replaced = 0
    extracted_blocks = 0
    for start, end in blocks(extracted):
        extracted_blocks += 1
        kept.extend(extracted[position:start])
        if net_of(extracted[start], names) in chosen:
            replaced += 1
        else:
            kept.extend(extracted[start:end])
        position = end
    kept.extend(extracted[position:])
    if extracted_blocks == 0:
        raise SystemExit(f"spef_merge: no nets in {extracted_path}")

    found = set()
    added = []
    for start, end in blocks(estimate):
        name = net_of(estimate[start], estimate_names)
        if name in chosen:
            if estimate_names:
                raise SystemExit("spef_merge: the estimate has a name map, which is not carried over")
            found.add(name)
            added.extend(scaled(estimate[start:end], cap_scale, res_scale))
            added.append("")
    missing = chosen - found
    if missing:
        raise SystemExit(f"spef_merge: {len(missing)} chosen nets not in the estimate, first {sorted(missing)[0]}")

    with open(out_path, "w") as out:
        out.write("\n".join(kept).rstrip("\n") + "\n\n")
        out.write("\n".join(added))
    print(f"spef_merge: {extracted_blocks} extracted nets, {replaced} replaced, "
          f"{len(found) - replaced} added, from {len(found)} estimated; "
          f"capacitance scaled by {cap_scale:g}, resistance by {res_scale:g}")


if __name__ == "__main__":
    main()
