#!/usr/bin/env python3
# Stage keys on a stand-in project of stub stages: the good flow/stages.py must pass every check,
# and each broken copy in tests/cases/stage_keys/mutants must fail the check that it names.
import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "stage_keys"
BLOCK_STEPS = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_1_grt", "5_2_route", "5_route", "6_final"]


class Failed(Exception):
    pass


class Build:
    def __init__(self, place, stages):
        self.place = place
        shutil.copytree(CASES / "orfs", place / "orfs")
        shutil.copytree(CASES / "project", place / "project")
        shutil.copyfile(stages, place / "project" / "flow" / "stages.py")
        self.project = place / "project"
        self.build = self.project / "build"
        self.log = []

    def make(self, *args, env=None):
        environment = {key: value for key, value in os.environ.items()
                       if not key.startswith(("MAKE", "MFLAGS", "STUB_"))}
        environment.update(env or {})
        run = subprocess.run(["make", "-s", "--no-print-directory", *args], cwd=self.project, env=environment,
                             capture_output=True, text=True)
        self.log.append(f"$ make {' '.join(args)} {env or ''}\n{run.stdout}{run.stderr}")
        return run.returncode, run.stdout + run.stderr

    def ran(self):
        found = {}
        for name, path in (("blk", self.build / "blk" / "ran.log"), ("top", self.build / "top" / "ran.log"),
                           ("judged", self.build / "judged.log")):
            found[name] = path.read_text().split() if path.exists() else []
            if path.exists():
                path.unlink()
        return found

    def edit(self, name, old, new):
        path = self.project / name
        text = path.read_text()
        if old not in text:
            raise Failed(f"{name} has no '{old}' to change")
        path.write_text(text.replace(old, new, 1))

    def append(self, name, line):
        with open(self.project / name, "a") as sink:
            sink.write(line + "\n")

    def fresh_checkout(self):
        # A checkout laid anew: every source is newer than every result.
        time.sleep(0.01)
        for folder, dirs, names in os.walk(self.project):
            dirs[:] = [name for name in dirs if name != "build"]
            for name in names:
                os.utime(os.path.join(folder, name))

    def record(self, level, stage):
        path = self.build / level / "stage_keys" / f"{stage}.json" if level != "project" else \
            self.build / "stage_keys" / f"{stage}.json"
        return json.loads(path.read_text()) if path.exists() else None

    def records(self):
        return {str(path): path.read_text() for path in sorted(self.build.rglob("stage_keys/*.json"))}


def expect(condition, message):
    if not condition:
        raise Failed(message)


def expect_ran(ran, blk=None, top=None, judged=None):
    for name, wanted in (("blk", blk), ("top", top), ("judged", judged)):
        if wanted is not None and ran[name] != wanted:
            raise Failed(f"{name} ran {ran[name] or 'nothing'}, expected {wanted or 'nothing'}")


def line(output, stage):
    for text in output.splitlines():
        if text.startswith(f"stage {stage} ") and ("kept" in text or "redone" in text):
            return text
    raise Failed(f"no plan line for {stage}")


# Checks, in order; each leaves the build for the next
def fresh_build(build):
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect_ran(build.ran(), blk=BLOCK_STEPS + ["blk-eco", "blk-views"], top=BLOCK_STEPS,
               judged=["blk", "top", "checks"])


def fresh_checkout_keeps(build):
    build.fresh_checkout()
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect("redone" not in output, f"a stage was redone:\n{output}")
    expect_ran(build.ran(), blk=[], top=[], judged=[])


def hook_change(build):
    build.fresh_checkout()
    build.append("flow/scripts/cts_hook.tcl", "set_wire_rc -signal -layer M3")
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect("flow/scripts/cts_hook.tcl changed" in line(output, "blk/cts"), line(output, "blk/cts"))
    # The block's layout changed and its Liberty did not, so the top redoes its finish stage alone.
    expect_ran(build.ran(), blk=BLOCK_STEPS[3:] + ["blk-eco", "blk-views"], top=["6_final"],
               judged=["blk", "top", "checks"])


def sourced_helper_and_variable(build):
    build.append("flow/scripts/place_util.tcl", "proc order_chains {} {}")
    build.edit("flow/top/config.mk", "PLACE_DENSITY = 0.55", "PLACE_DENSITY = 0.58")
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect("PLACE_DENSITY changed" in line(output, "top/floorplan"), line(output, "top/floorplan"))
    expect("kept" in line(output, "top/synth"), line(output, "top/synth"))
    ran = build.ran()
    expect_ran(ran, blk=BLOCK_STEPS[2:] + ["blk-eco", "blk-views"])
    expect(ran["top"][:1] == ["2_floorplan"] and "1_synth" not in ran["top"], f"top ran {ran['top']}")


def command_line_variable(build):
    status, output = build.make("signoff", "GRT_ADJUSTMENT=0.3")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect("GRT_ADJUSTMENT (command line)" in line(output, "blk/grt"), line(output, "blk/grt"))
    ran = build.ran()
    expect(ran["blk"][:1] == ["5_1_grt"] and "4_cts" not in ran["blk"], f"blk ran {ran['blk']}")
    expect(ran["top"][:1] == ["5_1_grt"] and "4_cts" not in ran["top"], f"top ran {ran['top']}")


def partial_stage(build):
    build.append("flow/scripts/cts_hook.tcl", "set_wire_rc -signal -layer M2")
    status, output = build.make("signoff", env={"STUB_FAIL": "5_route"})
    expect(status != 0, "make signoff passed with a failing step")
    expect(build.record("blk", "route") is None, "the failed route stage was recorded")
    ran = build.ran()
    expect("5_2_route" in ran["blk"] and "6_final" not in ran["blk"], f"blk ran {ran['blk']}")
    build.fresh_checkout()
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    ran = build.ran()
    expect(ran["blk"][:2] == ["5_2_route", "5_route"], f"the failed route stage resumed: blk ran {ran['blk']}")


def missing_record(build):
    (build.build / "blk" / "stage_keys" / "place.json").unlink()
    with open(build.build / "top" / "results" / "fake" / "top" / "base" / "4_cts.odb", "a") as sink:
        sink.write("changed\n")
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect("no record" in line(output, "blk/place"), line(output, "blk/place"))
    expect("differs from the recorded one" in line(output, "top/cts"), line(output, "top/cts"))
    ran = build.ran()
    expect(ran["blk"][:1] == ["3_place"], f"blk ran {ran['blk']}")
    expect(ran["top"][:1] == ["4_cts"] and "3_place" not in ran["top"], f"top ran {ran['top']}")


def block_liberty(build):
    build.edit("rtl/blk.sv", "assign y = a;", "assign y = ~a;")
    build.append("signoff/judge.sh", "# judged again")
    status, output = build.make("signoff", env={"STUB_VERDICT": "top"})
    expect(status != 0, "make signoff passed with a failing sign-off")
    expect(build.record("top", "signoff-top")["outcome"] == "fail", "the failed sign-off was not recorded as failed")
    expect_ran(build.ran(), blk=BLOCK_STEPS + ["blk-eco", "blk-views"], top=BLOCK_STEPS,
               judged=["blk", "top", "checks"])


def failed_verdict(build):
    status, output = build.make("signoff")
    expect(status == 0, f"make signoff failed:\n{output}")
    expect("failed" in line(output, "top/signoff-top"), line(output, "top/signoff-top"))
    expect_ran(build.ran(), blk=[], top=[], judged=["top", "checks"])


def unplaced_hook(build):
    config = build.project / "flow" / "blk" / "config.mk"
    good = config.read_text()
    config.write_text(good + (CASES / "unplaced_hook.mk").read_text())
    status, output = build.make("signoff")
    expect(status != 0 and "which no stage reads" in output, f"the unplaced script went unnoticed:\n{output}")
    expect_ran(build.ran(), blk=[], top=[])
    config.write_text(good)


def dry_run(build):
    build.append("flow/scripts/cts_hook.tcl", "set_wire_rc -signal -layer M4")
    before = build.records()
    status, output = build.make("-n", "signoff")
    expect(status == 0, f"make -n signoff failed:\n{output}")
    expect(build.records() == before, "a dry run changed a record")
    expect_ran(build.ran(), blk=[], top=[], judged=[])


CHECKS = [
    ("a fresh build runs every stage", fresh_build),
    ("a fresh checkout keeps every stage", fresh_checkout_keeps),
    ("a changed hook script redoes its stage and every later one", hook_change),
    ("a sourced helper and a config variable redo the first stage that reads them", sourced_helper_and_variable),
    ("a variable given on the command line redoes the first stage that reads it", command_line_variable),
    ("a stage without a record, or whose results changed, is redone", missing_record),
    ("a stage that failed part-way is redone in full", partial_stage),
    ("a changed block Liberty redoes the top from synthesis, and a failed sign-off fails the build",
     block_liberty),
    ("a failed sign-off runs again, a passed one does not", failed_verdict),
    ("a config.mk script that no stage reads stops the build", unplaced_hook),
    ("a dry run changes nothing", dry_run),
]


# flow/tree_state.sh in a scratch repository
def tree_state(place):
    repo = place / "tree"
    (repo / "flow").mkdir(parents=True)
    (repo / "runs").mkdir()
    shutil.copyfile(ROOT / "flow" / "tree_state.sh", repo / "flow" / "tree_state.sh")
    (repo / "flow" / "tree_state.sh").chmod(0o755)
    (repo / "runs" / "signoff.csv").write_text("name,figure,value\n")
    (repo / "rtl.sv").write_text("module m; endmodule\n")

    def git(*args):
        return subprocess.run(["git", "-C", str(repo), "-c", "user.name=ci", "-c", "user.email=ci@localhost", *args],
                              capture_output=True, text=True, check=True)

    def state(*args):
        run = subprocess.run([str(repo / "flow" / "tree_state.sh"), *args], capture_output=True, text=True)
        return run.returncode, run.stdout.split()[-1] if run.stdout.split() else run.stderr.strip()

    git("init", "-q")
    git("add", ".")
    git("commit", "-qm", "start")
    start = str(place / "tree_start")
    expect(state("start", start, "--clean")[0] == 0, "a clean tree was refused")
    expect(state("check", start) == (0, "clean"), "a clean tree was not called clean")
    (repo / "runs" / "signoff.csv").write_text("name,figure,value\nre_lane,power_mw,30\n")
    expect(state("check", start) == (0, "clean"), "runs/signoff.csv written by --record made the tree dirty")
    (repo / "rtl.sv").write_text("module m2; endmodule\n")
    expect(state("check", start) == (0, "dirty"), "a changed tracked file left the tree clean")
    expect(state("start", str(place / "tree_again"), "--clean")[0] != 0, "a dirty tree was not refused")
    git("checkout", "-q", "rtl.sv")
    (repo / "new.tcl").write_text("puts new\n")
    expect(state("check", start) == (0, "dirty"), "a new file left the tree clean")
    expect(state("check", str(place / "missing"))[0] != 0, "a missing start record passed")


# The checks in order on a fresh build, to the first failure
def run_checks(name, stages, place, stop_at=None):
    build = Build(place, stages)
    for title, check in CHECKS:
        try:
            check(build)
        except Failed as failure:
            return title, str(failure), build.log
        if title == stop_at:
            break
    return None, None, build.log


def mutate(mutant, place):
    with open(mutant, "rb") as source:
        case = tomllib.load(source)
    text = (ROOT / "flow" / "stages.py").read_text()
    if text.count(case["old"]) != 1:
        raise Failed(f"{mutant.name}: its text is not found once in flow/stages.py")
    broken = place / "stages.py"
    broken.write_text(text.replace(case["old"], case["new"]))
    return broken, case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keep", action="store_true", help="keep the builds in /tmp")
    parser.add_argument("-v", action="store_true", help="print the make output of a failing run")
    args = parser.parse_args()
    work = Path(tempfile.mkdtemp(prefix="stage_keys_"))
    titles = [title for title, _ in CHECKS]
    jobs = [("flow/stages.py", ROOT / "flow" / "stages.py", None, None)]
    status = 0
    for mutant in sorted((CASES / "mutants").glob("*.toml")):
        place = work / mutant.stem
        place.mkdir()
        try:
            broken, case = mutate(mutant, place)
        except Failed as failure:
            print(f"FAIL {failure}")
            status = 1
            continue
        if case["fails"] not in titles:
            print(f"FAIL {mutant.name}: it names no check ('{case['fails']}')")
            status = 1
            continue
        jobs.append((f"mutant {mutant.stem}", broken, case["fails"], place))

    def launch(job):
        name, stages, expected, place = job
        place = place or work / "good"
        place.mkdir(exist_ok=True)
        return job, run_checks(name, stages, place / "build_copy", stop_at=expected)

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(launch, jobs))


    for (name, _, expected, _), (failed, why, log) in results:
        if expected is None:
            if failed is None:
                print(f"pass {name}: all {len(CHECKS)} checks")
            else:
                print(f"FAIL {name}: {failed}: {why}")
                status = 1
        elif failed == expected:
            print(f"pass {name} fails as it must: {failed}: {why}")
        else:
            print(f"FAIL {name} should fail '{expected}' but " +
                  (f"failed '{failed}': {why}" if failed else "passed it"))
            status = 1
        if args.v and (failed is None) != (expected is None):
            print("\n".join(log))
    try:
        tree_state(work)
        print("pass flow/tree_state.sh: clean, runs/signoff.csv alone changed, a file changed, refused, "
              "a new file, no start record")
    except (Failed, subprocess.CalledProcessError) as failure:
        print(f"FAIL flow/tree_state.sh: {failure}")
        status = 1
    if not args.keep:
        shutil.rmtree(work)
    else:
        print(f"stage-keys-selftest: builds kept in {work}")
    print("stage-keys-selftest: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
