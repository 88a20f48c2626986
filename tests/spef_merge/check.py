"""Checks flow/spef_merge.py on two small SPEF files.

The extraction has a name map and counts in PF and OHM; the estimate has plain names and counts in
FF and KOHM, as the two writers of the ECO stage do. Merging must keep the unchosen net's
extracted block, take the chosen net's block from the estimate with its total, capacitances and
resistances scaled to the extraction's units, add a chosen net that the extraction lacks, and
fail when a chosen net is missing from the estimate.
"""
import pathlib
import subprocess
import sys
import tempfile

here = pathlib.Path(__file__).resolve().parent
merge = here.parents[1] / "flow" / "spef_merge.py"


def run(nets, out):
    nets_file = out.with_suffix(".nets")
    nets_file.write_text("\n".join(nets) + "\n")
    return subprocess.run([sys.executable, str(merge), str(here / "extracted.spef"),
                           str(here / "estimate.spef"), str(nets_file), str(out)],
                          capture_output=True, text=True)


def blocks(text):
    result = {}
    name = None
    for line in text.split("\n"):
        if line.startswith("*D_NET "):
            name = line.split()[1]
            result[name] = [line]
        elif name is not None:
            result[name].append(line)
            if line.startswith("*END"):
                name = None
    return result


with tempfile.TemporaryDirectory() as folder:
    out = pathlib.Path(folder) / "merged.spef"
    result = run(["gen[0].net_b", "new_net"], out)
    assert result.returncode == 0, result.stderr
    assert "2 extracted nets, 1 replaced, 1 added" in result.stdout, result.stdout
    merged = blocks(out.read_text())
    assert set(merged) == {"*1", "gen\\[0\\].net_b", "new_net"}, sorted(merged)
    assert merged["*1"][0] == "*D_NET *1 0.001", merged["*1"]
    net_b = merged["gen\\[0\\].net_b"]
    total = float(net_b[0].split()[2])
    assert abs(total - 0.009) < 1e-12, net_b[0]
    cap = [line for line in net_b if line.startswith("1 gen")][0]
    assert abs(float(cap.split()[-1]) - 0.009) < 1e-12, cap
    res = [line for line in net_b if line.startswith("1 gen")][1]
    assert abs(float(res.split()[-1]) - 500.0) < 1e-9, res
    assert "*2" not in merged
    assert "*NAME_MAP" in out.read_text()

    bad = pathlib.Path(folder) / "bad.spef"
    result = run(["missing_net"], bad)
    assert result.returncode != 0, "a chosen net missing from the estimate must fail"
    assert "not in the estimate" in result.stderr + result.stdout
print("spef_merge: merge and missing-net checks pass")
