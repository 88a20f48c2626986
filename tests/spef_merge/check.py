"""Checks flow/spef_merge.py on two small SPEF files.

The extraction has a name map; the estimate has plain names. Merging must keep the unchosen net's
extracted block, take the chosen net's block from the estimate, add a chosen net that the
extraction lacks, and fail when a chosen net is missing from the estimate.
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
    assert merged["*1"][0] == "*D_NET *1 1.0", merged["*1"]
    assert merged["gen\\[0\\].net_b"][0] == "*D_NET gen\\[0\\].net_b 9.0"
    assert "*2" not in merged
    assert "*NAME_MAP" in out.read_text()

    bad = pathlib.Path(folder) / "bad.spef"
    result = run(["missing_net"], bad)
    assert result.returncode != 0, "a chosen net missing from the estimate must fail"
    assert "not in the estimate" in result.stderr + result.stdout
print("spef_merge: merge and missing-net checks pass")
