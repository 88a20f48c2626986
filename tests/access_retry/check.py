"""Checks flow/access_retry.py with a stand-in for a routing stage.

The stand-in reads the driver's list of pins and acts out one case: a router that stops with
DRT-1231 at two pins in turn and passes once both are listed, one that stops at the same pin
again, a failure of another kind, a DRT-1231 line without a pin, and a router that names a new
pin in every run. The driver must pass only the first, keep each failed run's log, list exactly
the pins that the stand-in named, and empty a list left by an earlier run.
"""
import pathlib
import subprocess
import sys
import tempfile

here = pathlib.Path(__file__).resolve().parent
driver = here.parents[1] / "flow" / "access_retry.py"

STAND_IN = r'''
import pathlib, sys
listed = [line for line in pathlib.Path(sys.argv[1]).read_text().split("\n")
          if line and not line.startswith("#")]
case = sys.argv[2]
first = "gen_lane[2].u_lane.u_setup.product[38]$_DFF_P_/D"
second = "PIN/exp_rdata[3]"
print("stage: starting the route")
if case == "mend":
    for pin in (first, second):
        if pin not in listed:
            print(f"[ERROR DRT-1231] Pin {pin} does not have access point")
            print("Error: stage.tcl, 12 DRT-1231")
            sys.exit(1)
    print("stage: routed, listed " + " ".join(listed))
    sys.exit(0)
if case == "same":
    print(f"[ERROR DRT-1231] Pin {first} does not have access point")
    sys.exit(1)
if case == "other":
    print("[ERROR GRT-0118] Routing congestion too high.")
    sys.exit(3)
if case == "garbled":
    print("[ERROR DRT-1231] no access point somewhere")
    sys.exit(1)
if case == "new":
    print(f"[ERROR DRT-1231] Pin u_cell_{len(listed)}/A does not have access point")
    sys.exit(1)
'''


def run(folder, case, tries=6):
    stand_in = folder / "stand_in.py"
    stand_in.write_text(STAND_IN)
    pins = folder / case / "access.txt"
    log = folder / case / "stage.log"
    pins.parent.mkdir(parents=True, exist_ok=True)
    pins.write_text("# left by an earlier run\nu_old/A\n")
    result = subprocess.run([sys.executable, str(driver), "--list", str(pins), "--log", str(log),
                             "--tries", str(tries), "--show", "^stage", "--",
                             sys.executable, str(stand_in), str(pins), case],
                            capture_output=True, text=True)
    listed = [line for line in pins.read_text().split("\n") if line and not line.startswith("#")]
    return result, listed, log


failures = []


def expect(name, condition, detail):
    if not condition:
        failures.append(f"{name}: {detail}")


with tempfile.TemporaryDirectory() as name:
    folder = pathlib.Path(name)

    result, listed, log = run(folder, "mend")
    expect("mend", result.returncode == 0, f"status {result.returncode}: {result.stdout}")
    expect("mend", listed == ["gen_lane[2].u_lane.u_setup.product[38]$_DFF_P_/D",
                              "PIN/exp_rdata[3]"], f"listed {listed}")
    expect("mend", "run 3 passed with 2 listed pins" in result.stdout, result.stdout)
    expect("mend", result.stdout.count("stage: starting the route") == 3,
           "the shown lines of each run are printed")
    expect("mend", (log.parent / "stage.log.try1").exists() and (log.parent / "stage.log.try2").exists()
           and not (log.parent / "stage.log.try3").exists(), "failed runs' logs kept")
    expect("mend", "stage: routed" in log.read_text(), "the last run's log is the log")

    result, listed, log = run(folder, "same")
    expect("same", result.returncode == 1, f"status {result.returncode}")
    expect("same", "already listed" in result.stdout, result.stdout)
    expect("same", len(listed) == 1, f"listed {listed}")

    result, listed, log = run(folder, "other")
    expect("other", result.returncode == 3, f"status {result.returncode}")
    expect("other", "without DRT-1231" in result.stdout, result.stdout)
    expect("other", listed == [], f"listed {listed} (the earlier run's list is emptied)")

    result, listed, log = run(folder, "garbled")
    expect("garbled", result.returncode == 1, f"status {result.returncode}")
    expect("garbled", "unread DRT-1231 line" in result.stdout, result.stdout)

    result, listed, log = run(folder, "new", tries=3)
    expect("new", result.returncode == 1, f"status {result.returncode}")
    expect("new", "3 runs spent" in result.stdout, result.stdout)
    expect("new", listed == ["u_cell_0/A", "u_cell_1/A", "u_cell_2/A"], f"listed {listed}")

for failure in failures:
    print("FAIL " + failure)
print(f"access_retry: {5 - len({f.split(':')[0] for f in failures})} of 5 cases pass")
sys.exit(1 if failures else 0)
