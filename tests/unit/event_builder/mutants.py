import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
root = here.parents[2]
build = root / "build" / "event_builder" / "mutants"
common = ["daq_pkg.sv", "sync_bits.sv", "reset_sync.sv", "reset_handshake.sv", "gray_to_binary.sv", "gray_step_check.sv"]
builder = ["fragment_buffer.sv", "link_read_side.sv", "event_builder.sv"]

rows = []
for line in (here / "mutants.txt").read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        rows.append([field.strip() for field in line.split(" @@ ")])


def run(index, row):
    name, scenario, original, replacement = row
    folder = build / str(index)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for file in common + builder:
        text = (root / "rtl" / ("common" if file in common else "builder") / file).read_text()
        if file == name:
            if text.count(original) != 1:
                return index, "BROKEN", f"{original!r} found {text.count(original)} times in {name}"
            text = text.replace(original, replacement)
        (folder / file).write_text(text)
    sources = [str(folder / f) for f in common + builder]
    sources.append(str(here / "event_builder_tb.sv"))
    compiled = subprocess.run(["iverilog", "-g2012", "-I", str(here), "-o", str(folder / "tb.vvp")] + sources,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        return index, "BROKEN", compiled.stderr.strip().splitlines()[-1]
    try:
        result = subprocess.run(["vvp", "-n", str(folder / "tb.vvp"), f"+scenario={scenario}"],
                                capture_output=True, text=True, timeout=900)
        output = result.stdout
    except subprocess.TimeoutExpired:
        output = "FAIL: run time limit"
    first = next((l for l in output.splitlines() if l.startswith("ERROR") or l.startswith("FAIL")), "")
    caught = "PASS" not in output.splitlines()
    return index, "caught" if caught else "MISSED", first


chosen = [int(a) for a in sys.argv[1:]] or range(len(rows))
missed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("MUTANT_JOBS", "2"))) as pool:
    for index, verdict, first in pool.map(lambda i: run(i, rows[i]), chosen):
        print(f"{index:2d} {verdict:7s} {rows[index][0]}: {rows[index][3]}")
        print(f"   {first}")
        if verdict != "caught":
            missed += 1
sys.exit(1 if missed else 0)
