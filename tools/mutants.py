import pathlib
import shutil
import subprocess
import sys

# usage: mutants.py mutant_list testbench build_folder source...
# every mutant must make the testbench fail
root = pathlib.Path(__file__).resolve().parents[1]
mutant_list, testbench, build = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
sources = [pathlib.Path(s).resolve().relative_to(root) for s in sys.argv[4:]]

survivors = 0
for number, line in enumerate(mutant_list.read_text().splitlines()):
    name, target, before, after = line.split("\t")
    before = before.replace("\\n", "\n")
    after = after.replace("\\n", "\n")
    copy = build / str(number)
    shutil.rmtree(copy, ignore_errors=True)
    for source in sources:
        (copy / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / source, copy / source)
    text = (copy / target).read_text()
    if text.count(before) != 1:
        print(f"{name}: text to change found {text.count(before)} times")
        survivors += 1
        continue
    (copy / target).write_text(text.replace(before, after))
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(copy / "tb.vvp")]
                                 + [str(copy / s) for s in sources] + [str(testbench)],
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(f"{name}: does not build\n{compile_run.stderr}")
        survivors += 1
        continue
    run = subprocess.run(["vvp", "-n", str(copy / "tb.vvp")], capture_output=True, text=True, timeout=900)
    failed = []
    current = None
    for out in run.stdout.splitlines():
        if out.startswith("case "):
            current = out[5:]
        elif out.strip() == "FAIL":
            failed.append(current)
    caught = run.returncode != 0
    if caught and not failed and current:
        failed.append(f"a stop in {current}")
    print(f"{name}: {'caught' if caught else 'NOT CAUGHT'} by {', '.join(failed) or 'nothing'}")
    survivors += not caught

sys.exit(1 if survivors else 0)
