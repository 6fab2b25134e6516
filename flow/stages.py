#!/usr/bin/env python3
# Stage keys of the build: a stage is kept while the content of everything it reads is unchanged
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

KEY_VERSION = 1
SCRIPT_SUFFIXES = (".tcl", ".sdc", ".py", ".sh", ".sv", ".svh", ".vh")
MAKE_ORIGINS = ("makefile", "command line", "override")


def sha_bytes(data):
    return hashlib.sha256(data).hexdigest()


def sha_file(path):
    with open(path, "rb") as source:
        return hashlib.file_digest(source, "sha256").hexdigest()


def sha_json(value):
    return sha_bytes(json.dumps(value, sort_keys=True, separators=(",", ":")).encode())


def code_lines(text, slashes=False):
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    if slashes:
        lines = [line.split("//", 1)[0] for line in lines]
    return "\n".join(lines)


def short(value, width=40):
    value = " ".join(str(value).split())
    return value if len(value) <= width else value[:width - 3] + "..."


class StageError(Exception):
    pass


# Make's own view of the invocation
def make_overrides():
    flags = os.environ.get("MAKEFLAGS", "")
    if flags.startswith("-- "):
        tail = flags[3:]
    elif " -- " in flags:
        tail = flags.split(" -- ", 1)[1]
    else:
        return {}
    overrides = {}
    for word in re.findall(r"(?:\\.|\S)+", tail):
        word = re.sub(r"\\(.)", r"\1", word)
        if "=" in word:
            name, value = word.split("=", 1)
            overrides[name.rstrip(":")] = value
    return overrides


# make -n, -q or -t: nothing may change
def make_dry_run():
    first = os.environ.get("MAKEFLAGS", "").split(" ", 1)[0]
    return bool(first) and not first.startswith("-") and any(flag in first for flag in "nqt")


def make_environment():
    env = dict(os.environ)
    flags = env.get("MAKEFLAGS", "")
    if flags.startswith("-- "):
        env["MAKEFLAGS"] = flags
    elif " -- " in flags:
        env["MAKEFLAGS"] = "-- " + flags.split(" -- ", 1)[1]
    else:
        env.pop("MAKEFLAGS", None)
    env.pop("MFLAGS", None)
    env.pop("MAKEFILES", None)
    return env


# Variables and recipes of the project's makefiles, from make -p
class MakeDatabase:
    def __init__(self, make, makefile, cwd):
        # The goal is one of its own with an empty recipe, so that no recipe runs, not even a + line.
        env = make_environment()
        env["STAGE_KEYS_DATABASE"] = "1"
        run = subprocess.run([make, "-qpr", "--no-print-directory", "-f", str(makefile),
                              "--eval=.stage-keys-database: ;", ".stage-keys-database"], cwd=cwd,
                             env=env, capture_output=True, text=True)
        if run.returncode not in (0, 1) or "# Variables" not in run.stdout:
            raise StageError(f"make -qp on {makefile} failed:\n{run.stderr.strip()}")
        self.variables = {}
        self.rules = {}
        self.patterns = {}
        origin = None
        lines = run.stdout.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            if line.startswith("# ") and not line.startswith("#  "):
                word = line[2:]
                origin = next((name for name in MAKE_ORIGINS + ("environment", "default", "automatic")
                               if word.startswith(name)), None)
                continue
            if origin and line.startswith("define "):
                name = line[7:].strip()
                body = []
                while index < len(lines) and lines[index] != "endef":
                    body.append(lines[index])
                    index += 1
                index += 1
                self.variables[name] = (origin, "\n".join(body))
                origin = None
                continue
            match = re.match(r"^([A-Za-z_.][\w.-]*) (?::=|::=|\?=|\+=|=) ?(.*)$", line)
            if origin and match:
                self.variables[match.group(1)] = (origin, match.group(2))
                origin = None
                continue
            origin = None
            match = re.match(r"^([^#\t\s][^:=]*?):(?![=:])", line)
            if match and not line.startswith("."):
                recipe = []
                while index < len(lines) and (lines[index].startswith("#") or lines[index].startswith("\t")):
                    if lines[index].startswith("\t"):
                        recipe.append(lines[index][1:])
                    index += 1
                target = match.group(1).strip()
                if "%" in target and target != "%":
                    self.patterns[target] = "\n".join(recipe)
                elif recipe:
                    self.rules[target] = "\n".join(recipe)

    def recipe(self, target):
        if target in self.rules:
            return self.rules[target]
        for pattern, recipe in self.patterns.items():
            head, tail = pattern.split("%", 1)
            if target.startswith(head) and target.endswith(tail) and len(target) > len(head) + len(tail):
                stem = target[len(head):len(target) - len(tail) if tail else None]
                return recipe.replace("$*", stem)
        return None

    def value(self, name):
        entry = self.variables.get(name)
        return entry[1] if entry and entry[0] in MAKE_ORIGINS else None

    def expand(self, text, depth=0):
        if depth > 12:
            return text

        def substitute(match):
            value = self.value(match.group(1))
            return match.group(0) if value is None else self.expand(value, depth + 1)

        return re.sub(r"\$[({]([A-Za-z_][\w.-]*)[)}]", substitute, text.replace("$$", "\0")).replace("\0", "$")

    # A target's recipe, the project targets it runs, and the variables they name
    def closure(self, target, ignore):
        recipes, variables = {}, {}
        pending = [target]
        while pending:
            name = pending.pop()
            if name in recipes:
                continue
            recipe = self.recipe(name)
            if recipe is None:
                if name == target:
                    raise StageError(f"make has no recipe for {target}")
                continue
            recipes[name] = recipe
            texts = [recipe]
            while texts:
                text = texts.pop().replace("$$", "")
                for var in set(re.findall(r"\$[({](?:call\s+)?([A-Za-z_][\w.-]*)", text)):
                    value = self.value(var)
                    if value is None or var in variables or var in ignore:
                        continue
                    variables[var] = value
                    texts.append(value)
            if "$(MAKE)" in recipe:
                for word in re.findall(r"[\w][\w.-]*", recipe):
                    if word != name and self.recipe(word) is not None and word not in recipes:
                        pending.append(word)
        return recipes, variables


# Where ORFS reads each variable: its Makefile's steps, their scripts, variables.yaml
class OrfsMap:
    def __init__(self, flow_home, stems, order, platform):
        self.order = order
        makefile = (flow_home / "Makefile").read_text()
        scripts_dir = flow_home / "scripts"
        stage_of_stem = sorted(((stem, stage) for stage, names in stems.items() for stem in names),
                               key=lambda item: -len(item[0]))
        self.stages = {}
        self.deps = {}
        self.suffixes = {}
        scripts = {stage: set() for stage in stems}

        def add(var, stage):
            self.stages.setdefault(var, set()).add(stage)

        for stem, deps, script in re.findall(r"\$\(eval \$\(call do-step,\s*([^,]+),([^,]*),\s*([^,)\s]+)", makefile):
            stage = next((name for prefix, name in stage_of_stem if stem.strip().startswith(prefix)), None)
            if stage is None:
                continue
            scripts[stage].add(script.strip() + ".tcl")
            for var in re.findall(r"\$\((\w+)\)", deps):
                self.deps.setdefault(var, set()).add(stage)
        variables_mk = (scripts_dir / "variables.mk").read_text()
        synth_script = re.search(r"SYNTH_SCRIPT\s*\?=\s*\$\(SCRIPTS_DIR\)/([\w.]+)", variables_mk)
        for match in re.finditer(r"^(do-yosys[\w-]*):.*\n((?:\t.*\n)+)", makefile, re.M):
            scripts["synth"].update(re.findall(r"\$\(SCRIPTS_DIR\)/([\w.]+)", match.group(2)))
            if "$(SYNTH_SCRIPT)" in match.group(2) and synth_script:
                scripts["synth"].add(synth_script.group(1))

        # Each stage's scripts with those they source, then every name in them
        for stage, names in scripts.items():
            pending, seen = list(names), set()
            while pending:
                name = pending.pop()
                path = scripts_dir / name
                if name in seen or not path.is_file():
                    continue
                seen.add(name)
                text = code_lines(path.read_text(errors="replace"))
                pending.extend(word for word in re.findall(r"[\w-]+\.(?:tcl|sh|py)", text) if word not in seen)
                for word in set(re.findall(r"\b[A-Z][A-Z0-9_]+\b", text)):
                    add(word, stage)
                for hook, step in re.findall(r"source_step_tcl\s+(\w+)\s+(\w+)", text):
                    add(f"{hook}_{step}_TCL", stage)
                # A name built in the script, such as "[string toupper $corner]_LIB_FILES"
                for suffix in re.findall(r"[\]}](_[A-Z][A-Z0-9]*_[A-Z0-9_]*[A-Z0-9])\b", text):
                    self.suffixes.setdefault(suffix, set()).add(stage)

        self.documented = {}
        yaml_path = scripts_dir / "variables.yaml"
        if yaml_path.is_file():
            current, in_stages = None, False
            for line in yaml_path.read_text().splitlines():
                top = re.match(r"^([A-Za-z_]\w*):\s*$", line)
                if top:
                    current, in_stages = top.group(1), False
                elif current and re.match(r"^  stages:\s*$", line):
                    in_stages = True
                    self.documented[current] = set()
                elif in_stages and re.match(r"^    - ", line):
                    stage = line.strip()[2:].strip()
                    stage = {"final": "finish", "All stages": order[0]}.get(stage, stage)
                    if stage in order:
                        self.documented[current].add(stage)
                elif not line.startswith("    "):
                    in_stages = False

        # A variable that variables.yaml gives no stage but the makefiles use is taken from synthesis on
        platform_mk = flow_home / "platforms" / platform / "config.mk"
        steps = re.sub(r"^\$\(eval \$\(call do-step,.*$", "", makefile, flags=re.M)
        make_text = steps + variables_mk + (platform_mk.read_text() if platform_mk.is_file() else "")
        self.make_level = set(re.findall(r"\b[A-Z][A-Z0-9_]+\b", code_lines(make_text)))

    def stage(self, var):
        # variables.yaml's stages are ORFS's own record of where a variable is read. Without them, a
        # name in any script of a stage counts, even in a proc that the stage may never call.
        stages = set(self.deps.get(var, set()))
        if self.documented.get(var):
            stages |= self.documented[var]
        else:
            stages |= self.stages.get(var, set())
            for suffix, found in self.suffixes.items():
                if var.endswith(suffix):
                    stages |= found
            if var in self.make_level:
                stages.add(self.order[0])
        return min(stages, key=self.order.index) if stages else None


class Stage:
    def __init__(self, level, name, spec, orfs):
        self.level = level
        self.name = name
        self.spec = spec
        self.orfs = orfs
        self.run = spec["run"]
        self.verdict = spec.get("verdict", False)
        self.failure = spec.get("failure", "stop")

    @property
    def label(self):
        return f"{self.level}/{self.name}"


class Project:
    def __init__(self, args):
        self.root = Path(args.root).resolve()
        self.list_path = Path(args.list).resolve() if args.list else self.root / "flow" / "stages.toml"
        with open(self.list_path, "rb") as source:
            self.table = tomllib.load(source)
        self.build = Path(os.path.abspath(args.build))
        self.build_real = self.build.resolve()
        self.flow_home = Path(args.flow_home).resolve()
        self.make = args.make or "make"
        self.makefile = self.root / "Makefile"
        self.works = dict(item.split("=", 1) for item in args.work)
        self.places = dict(item.split("=", 1) for item in args.path)
        self.overrides = make_overrides()
        self.dry = make_dry_run()
        self.order = list(self.table["orfs"]["order"])
        self._database = None
        self._orfs = None
        self._levels = {}
        self._tools = {}
        self._index = None
        self._hashes = {}
        self._scans = {}
        self._words = {}

    # Paths
    def norm(self, text):
        pairs = [(str(self.build_real), "<build>"), (str(self.build), "<build>"), (str(self.root), "<root>"),
                 (str(self.flow_home), "<flow>")]
        for path, mark in sorted(pairs, key=lambda pair: -len(pair[0])):
            text = text.replace(path, mark)
        return text

    def show(self, path):
        text = self.norm(str(path))
        return text[7:] if text.startswith("<root>/") else text

    def in_build(self, path):
        real = os.path.realpath(path)
        for base in [self.build_real] + [Path(path).resolve() for path in self.works.values()]:
            if real == str(base) or real.startswith(str(base) + os.sep):
                return True
        return False

    def work(self, level):
        if level not in self.works:
            raise StageError(f"no work folder given for {level} (--work {level}=PATH)")
        return Path(self.works[level])

    def places_of(self, level):
        places = {"build": str(self.build), "work": str(self.work(level))}
        places.update(self.places)
        if level in self.table["level"] and "config" in self.table["level"][level]:
            values = self.level_info(level)["values"]
            tail = f"{values.get('PLATFORM', '')}/{values.get('DESIGN_NICKNAME') or values.get('DESIGN_NAME', '')}/base"
            for folder in ("results", "logs", "reports", "objects"):
                places[folder] = f"{self.work(level)}/{folder}/{tail}"
        return places

    def expand_place(self, level, pattern):
        places = self.places_of(level)
        try:
            return pattern.format(**places)
        except KeyError as missing:
            raise StageError(f"{pattern}: no place {missing} for {level}")

    # The project's files
    def index(self):
        if self._index is None:
            files = []
            for folder, dirs, names in os.walk(self.root):
                dirs[:] = [name for name in dirs if name not in (".git", "__pycache__")
                           and not self.in_build(os.path.join(folder, name))]
                for name in names:
                    path = os.path.join(folder, name)
                    if not name.endswith(".pyc") and os.path.isfile(path) and not os.path.islink(path):
                        files.append(os.path.relpath(path, self.root))
            self._index = sorted(files)
        return self._index

    def glob(self, patterns, exclude=()):
        return {self.root / rel for rel in self.index()
                if any(fnmatch.fnmatchcase(rel, pattern) for pattern in patterns)
                and not any(fnmatch.fnmatchcase(rel, pattern) for pattern in exclude)}

    def excluded(self, rel):
        return any(fnmatch.fnmatchcase(rel, pattern) for pattern in self.table.get("scan", {}).get("exclude", []))

    def basenames(self):
        names = {}
        for rel in self.index():
            if rel.endswith(SCRIPT_SUFFIXES) and not self.excluded(rel):
                names.setdefault(os.path.basename(rel), []).append(self.root / rel)
        return names

    # A script with the files it sources, runs or names
    def scan(self, path):
        path = Path(path)
        if path in self._scans:
            return self._scans[path]
        found, pending = set(), [path]
        names = self.basenames()
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.add(current)
            inside = str(current).startswith(str(self.root) + os.sep)
            if not inside or not current.name.endswith(SCRIPT_SUFFIXES) or not current.is_file():
                continue
            text = code_lines(current.read_text(errors="replace"), current.suffix in (".sv", ".svh", ".vh"))
            refs = set()
            for token in re.findall(r"[\w./-]+", text):
                if token.startswith("/") and not token.startswith(("/dev/", "/proc/", "/sys/", "/tmp/")):
                    if os.path.isfile(token) and not self.in_build(token):
                        refs.add(Path(token))
                elif "/" in token and (self.root / token).is_file() and not self.in_build(self.root / token) \
                        and not self.excluded(token):
                    refs.add(self.root / token)
                base = os.path.basename(token)
                if base.endswith(SCRIPT_SUFFIXES):
                    refs.update(names.get(base, []))
            pending.extend(ref for ref in refs if ref not in found and ref.name not in self.config_names())
        self._scans[path] = found
        return found

    def words(self, path):
        if path not in self._words:
            text = code_lines(path.read_text(errors="replace")) if path.is_file() else ""
            self._words[path] = set(re.findall(r"\b[A-Z][A-Z0-9_]+\b", text))
        return self._words[path]

    def project_makefiles(self):
        listed = self.database().variables.get("MAKEFILE_LIST", ("", ""))[1].split()
        return {self.makefile} | {(self.root / name).resolve() for name in listed}

    def make_names(self):
        names = set()
        for path in self.project_makefiles():
            if path.is_file():
                names |= set(re.findall(r"^\s*(?:export\s+|override\s+)?([A-Za-z_][\w.-]*)\s*(?:\?|:|::|\+)?=",
                                        path.read_text(), re.M))
        return names

    def config_names(self):
        return {Path(level["config"]).name for level in self.table["level"].values() if "config" in level}

    def digest(self, path):
        key = str(path)
        if key not in self._hashes:
            self._hashes[key] = sha_file(path) if os.path.isfile(path) else "missing"
        return self._hashes[key]

    # Make
    def database(self):
        if self._database is None:
            self._database = MakeDatabase(self.make, self.makefile, self.root)
        return self._database

    def orfs(self):
        if self._orfs is None:
            platform = self.table["orfs"].get("platform", "asap7")
            stems = {stage: self.table["orfs"][stage]["stems"] for stage in self.order}
            self._orfs = OrfsMap(self.flow_home, stems, self.order, platform)
        return self._orfs

    def config_values(self, config, names):
        with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
            printer.write(f"include {config}\n")
            printer.write(f"$(foreach name,{' '.join(names)},$(info @@$(name)=$($(name))))\n")
            printer.write(".PHONY: values\nvalues: ;\n")
        try:
            run = subprocess.run([self.make, "-s", "--no-print-directory", "-f", printer.name, "values"],
                                 cwd=self.root, env=make_environment(), capture_output=True, text=True)
        finally:
            os.unlink(printer.name)
        if run.returncode != 0:
            raise StageError(f"make could not read {config}:\n{run.stderr.strip()}")
        values = {}
        for line in run.stdout.splitlines():
            if line.startswith("@@") and "=" in line:
                name, value = line[2:].split("=", 1)
                values[name] = value.strip()
        return values

    def level_stages(self, level):
        spec = self.table["level"][level]
        stages = []
        for name in spec["stages"]:
            if name in self.order:
                entry = dict(self.table["orfs"][name])
                entry["run"] = f"{spec['prefix']}-orfs-{name}"
                stages.append(Stage(level, name, entry, True))
            else:
                stages.append(Stage(level, name, self.table["stage"][name], False))
        return stages

    def stage(self, level, name):
        for stage in self.level_stages(level):
            if stage.name == name:
                return stage
        raise StageError(f"{level} has no stage {name} (flow/stages.toml)")

    def deps(self, stage):
        if "after" in stage.spec:
            return [dep if ":" in dep else f"{stage.level}:{dep}" for dep in stage.spec["after"]]
        names = [other.name for other in self.level_stages(stage.level)]
        position = names.index(stage.name)
        return [f"{stage.level}:{names[position - 1]}"] if position else []

    # config.mk variables, the first stage reading each, the files each names
    def level_info(self, level):
        if level in self._levels:
            return self._levels[level]
        spec = self.table["level"][level]
        config = self.root / spec["config"]
        text = re.sub(r"\\\n", " ", config.read_text())
        names = sorted(set(re.findall(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*(?:\?|:|::|\+)?=", text, re.M)))
        values = self.config_values(config, names)
        stages = [stage.name for stage in self.level_stages(level)]
        orfs = self.orfs()
        hooks = self.table.get("hooks", {})
        placed, files, unplaced = {}, {}, []
        for name in names:
            value = values.get(name, "")
            named = set()
            for token in value.split():
                # A build product that is not made yet counts too, as missing
                if os.path.isfile(token) or (token.startswith("/") and "." in os.path.basename(token)
                                             and not os.path.exists(token) and self.in_build(token)):
                    named.add(Path(token))
            files[name] = named
            placed[name] = hooks.get(name) or orfs.stage(name)
        info = {"names": names, "values": values, "stage": placed, "files": files, "unplaced": unplaced,
                "config": config}
        self._levels[level] = info

        # Project scripts of each stage, and the config variables they read
        scripts = {name: set() for name in stages}
        for stage in self.level_stages(level):
            if stage.orfs:
                for name in names:
                    if placed[name] == stage.name:
                        for path in files[name]:
                            if not self.in_build(path):
                                scripts[stage.name] |= self.scan(path)
            else:
                scripts[stage.name] |= self.stage_files(stage)
        info["readers"] = {stage: set().union(*[self.words(path) for path in paths
                                                if path.name.endswith(SCRIPT_SUFFIXES)
                                                and str(path).startswith(str(self.root))])
                           for stage, paths in scripts.items()}
        for name in names:
            placed[name] = self.var_stage(level, name)
            scripts_named = [path for path in files[name] if not self.in_build(path)
                             and str(path).startswith(str(self.root)) and path.name.endswith(SCRIPT_SUFFIXES)]
            if placed[name] is None and scripts_named:
                unplaced.append((name, scripts_named))
            placed[name] = placed[name] or stages[0]
        return info

    # First stage of a level that reads a variable
    def var_stage(self, level, name):
        info = self._levels[level]
        stages = [stage.name for stage in self.level_stages(level)]
        candidates = [self.table.get("hooks", {}).get(name) or self.orfs().stage(name)]
        candidates += [stage for stage in stages if name in info["readers"][stage]]
        candidates = [stage for stage in candidates if stage in stages]
        return min(candidates, key=stages.index) if candidates else None

    def check_hooks(self, level):
        info = self.level_info(level)
        problems = [f"{self.show(info['config'])} names {', '.join(self.show(path) for path in paths)} in {name}, "
                    f"which no stage reads: place {name} under [hooks] in {self.show(self.list_path)}"
                    for name, paths in info["unplaced"]]
        if problems:
            raise StageError("\n".join(problems))

    # Project files of a stage's recipe and list entry
    def stage_files(self, stage):
        recipes, variables = self.database().closure(stage.run, self.table.get("make", {}).get("ignore", []))
        database = self.database()
        found = set()
        for text in list(recipes.values()) + list(variables.values()):
            for token in re.findall(r"[^\s'\";|&()<>=]+", database.expand(text)):
                path = Path(token) if token.startswith("/") else self.root / token
                if path.is_file() and not self.in_build(path) and path.name not in self.config_names():
                    found.add(path)
        found |= self.glob(stage.spec.get("files", []), stage.spec.get("exclude", []))
        for group in stage.spec.get("groups", []):
            entry = self.table["group"][group]
            found |= self.glob(entry["files"], entry.get("exclude", []))
        scanned = set()
        for path in found:
            scanned |= self.scan(path)
        return found | scanned

    # Tools
    def tool(self, name):
        if name in self._tools:
            return self._tools[name]
        spec = self.table["tools"][name]
        parts = {}
        if "version" in spec:
            command = spec["version"]
            executable = shutil.which(command[0])
            if executable is None:
                raise StageError(f"{command[0]} is not on PATH")
            run = subprocess.run(command, capture_output=True, text=True)
            parts["version"] = (run.stdout + run.stderr).strip().splitlines()[:2]
            parts["executable"] = self.executable(executable)
        if "tree" in spec:
            executable = shutil.which(spec["tree"])
            if executable is None:
                raise StageError(f"{spec['tree']} is not on PATH")
            home = Path(os.path.realpath(executable)).parent.parent
            parts["tree"] = self.tree(home, [""])
        if "flow" in spec:
            parts["flow"] = self.tree(self.flow_home, spec["flow"])
        self._tools[name] = sha_json(parts)
        return self._tools[name]

    def executable(self, path):
        # A launcher script is followed to the programs it names by absolute path.
        sums = {path: self.digest(path)}
        if os.path.getsize(path) < 4096:
            with open(path, "rb") as source:
                head = source.read()
            if head.startswith(b"#!"):
                for token in re.findall(r"/[\w./+-]+", head.decode(errors="replace")):
                    if os.path.isfile(token) and os.access(token, os.X_OK) and token != path:
                        sums[token] = self.digest(token)
        return sums

    def tree(self, home, parts):
        sums = {}
        for part in parts:
            base = home / part if part else home
            if base.is_file():
                sums[part] = self.digest(base)
                continue
            for folder, dirs, names in os.walk(base):
                dirs[:] = sorted(name for name in dirs if name != "__pycache__")
                for name in sorted(names):
                    path = os.path.join(folder, name)
                    if not name.endswith(".pyc") and os.path.isfile(path):
                        sums[os.path.relpath(path, home)] = self.digest(path)
        return sha_json(sums)

    # Records
    def record_path(self, stage):
        return self.work(stage.level) / "stage_keys" / f"{stage.name}.json"

    def record(self, stage):
        path = self.record_path(stage)
        if not path.is_file():
            return None
        try:
            return json.loads(path.read_text())
        except (OSError, ValueError):
            return None

    def write_record(self, stage, components, outcome, outputs):
        path = self.record_path(stage)
        path.parent.mkdir(parents=True, exist_ok=True)
        entry = {"level": stage.level, "stage": stage.name, "key": sha_json(components), "outcome": outcome,
                 "outputs": outputs, "outputs_digest": sha_json(outputs), "components": components,
                 "finished": time.strftime("%Y-%m-%d %H:%M:%S")}
        scratch = path.with_suffix(".tmp")
        scratch.write_text(json.dumps(entry, indent=1, sort_keys=True) + "\n")
        os.replace(scratch, path)

    def forget(self, stage):
        path = self.record_path(stage)
        if path.exists():
            path.unlink()

    def dep_state(self, ref):
        level, name = ref.split(":", 1)
        record = self.record(self.stage(level, name))
        if record is None:
            return "none"
        return f"{record['key']}:{record['outputs_digest']}:{record['outcome']}"

    # Keys
    def components(self, stage):
        components = {"version": KEY_VERSION, "after": {ref: self.dep_state(ref) for ref in self.deps(stage)}}
        files, variables = set(), {}
        ignore = self.table.get("make", {}).get("ignore", [])
        recipes, make_vars = self.database().closure(stage.run, ignore)
        if "config" in self.table["level"][stage.level]:
            info = self.level_info(stage.level)
            for name in info["names"]:
                if info["stage"][name] == stage.name:
                    variables[name] = self.norm(info["values"].get(name, ""))
                    for path in info["files"][name]:
                        files |= {path} if self.in_build(path) else self.scan(path)
            covered = set(info["names"]) | self.make_names() | set(ignore)
            for name, value in self.overrides.items():
                if name not in covered and self.var_stage(stage.level, name) == stage.name:
                    variables[f"{name} (command line)"] = self.norm(value)
        if not stage.orfs:
            files |= self.stage_files(stage)
        components["files"] = {self.norm(str(path)): self.digest(path) for path in sorted(files)}
        for name, rows in stage.spec.get("rows", {}).items():
            path = self.root / name
            lines = path.read_text().splitlines() if path.is_file() else []
            kept = [line for index, line in enumerate(lines) if index == 0 or line.split(",", 1)[0] == rows]
            components["files"][f"<root>/{name} ({rows})"] = sha_bytes("\n".join(kept).encode())
        components["variables"] = variables
        components["make"] = {name: self.norm(value) for name, value in sorted(make_vars.items())}
        components["recipe"] = sha_bytes(self.norm("\n".join(f"{name}:\n{text}" for name, text in
                                                             sorted(recipes.items()))).encode())
        components["tools"] = {name: self.tool(name) for name in stage.spec.get("tools", [])}
        return components

    def outputs(self, stage):
        found = {}
        for pattern in stage.spec.get("outputs", []):
            pattern = self.expand_place(stage.level, pattern)
            if any(mark in pattern for mark in "*?["):
                paths = sorted(str(path) for path in Path("/").glob(pattern.lstrip("/")) if path.is_file())
                if not paths:
                    found[self.norm(pattern)] = "missing"
                for path in paths:
                    found[self.norm(path)] = sha_file(path)
            else:
                found[self.norm(pattern)] = sha_file(pattern) if os.path.isfile(pattern) else "missing"
        return found

    def why(self, stage, record, components):
        if record is None:
            return "no record"
        if record.get("key") == sha_json(components):
            if stage.verdict and record.get("outcome") != "pass":
                return "its last run failed"
            outputs = self.outputs(stage)
            for name in sorted(set(outputs) | set(record.get("outputs", {}))):
                now, then = outputs.get(name, "missing"), record["outputs"].get(name, "missing")
                if now != then:
                    shown = self.show(name.replace("<build>", str(self.build)))
                    return f"{shown} missing" if now == "missing" else f"{shown} differs from the recorded one"
            return None
        old = record.get("components", {})
        reasons = []
        if old.get("version") != components["version"]:
            reasons.append("the key's format changed")
        for ref, state in components["after"].items():
            if old.get("after", {}).get(ref) != state:
                reasons.append(f"{ref.replace(':', '/')} was redone")
        for section in ("files", "variables", "make", "tools"):
            before, after = old.get(section, {}), components[section]
            for name in sorted(set(before) | set(after)):
                if before.get(name) == after.get(name):
                    continue
                shown = name[7:] if name.startswith("<root>/") else name
                if section == "files":
                    state = "added" if name not in before else "removed" if name not in after else "changed"
                    reasons.append(f"{shown} {state}")
                elif section == "tools":
                    reasons.append(f"{name} changed")
                else:
                    reasons.append(f"{shown} changed ({short(before.get(name, 'unset'), 24)} -> "
                                   f"{short(after.get(name, 'unset'), 24)})")
        if old.get("recipe") != components["recipe"]:
            reasons.append(f"the recipe of make {stage.run} changed")
        if not reasons:
            return "its key differs"
        return "; ".join(reasons[:3]) + (f" and {len(reasons) - 3} more" if len(reasons) > 3 else "")

    # Results
    def remove(self, stage):
        for source, target in stage.spec.get("restore", []):
            source, target = self.expand_place(stage.level, source), self.expand_place(stage.level, target)
            if os.path.isfile(source):
                shutil.copyfile(source, target)
        for pattern in stage.spec.get("remove", []):
            pattern = self.expand_place(stage.level, pattern)
            for path in Path("/").glob(pattern.lstrip("/")):
                if path.is_dir() and not path.is_symlink():
                    shutil.rmtree(path)
                elif path.exists() or path.is_symlink():
                    path.unlink()
        self.forget(stage)

    # The whole build moved to the present in one step, in the order it had
    def rebase(self):
        candidates = {self.build_real} | {Path(path).resolve() for path in self.works.values()} | \
                     {Path(path).resolve() for path in self.places.values()}
        bases = []
        for base in sorted(candidates, key=lambda path: len(path.parts)):
            if base.is_dir() and not any(other == base or other in base.parents for other in bases):
                bases.append(base)
        files = []
        for base in bases:
            for folder, dirs, names in os.walk(base):
                for name in names:
                    path = os.path.join(folder, name)
                    if not os.path.islink(path):
                        files.append((path, os.lstat(path).st_mtime_ns))
        if not files:
            return 0
        newest_source = 0
        for rel in self.index():
            newest_source = max(newest_source, os.lstat(self.root / rel).st_mtime_ns)
        times = sorted({mtime for _, mtime in files})
        now = time.time_ns()
        step = 1_000_000
        if newest_source + (len(times) + 1) * step > now:
            step = max(1_000, (now - newest_source) // (len(times) + 1))
        start = max(now - (len(times) - 1) * step, newest_source + step)
        moved = {mtime: start + position * step for position, mtime in enumerate(times)}
        for path, mtime in files:
            os.utime(path, ns=(moved[mtime], moved[mtime]), follow_symlinks=False)
        # Dates in the future would draw make's clock skew warning, so they are waited out.
        wait = (moved[times[-1]] - time.time_ns()) / 1e9
        if wait > 0:
            time.sleep(wait + 0.01)
        return len(files)

    # Runs
    def plan(self, level, through):
        if "config" in self.table["level"][level]:
            self.check_hooks(level)
        target = self.stage(level, through)
        wanted = {ref.split(":", 1)[1] for ref in self.deps_closure(target) if ref.startswith(level + ":")}
        chosen = [stage for stage in self.level_stages(level) if stage.name in wanted | {through}]
        decisions, redone = [], []
        for stage in chosen:
            stale = [ref for ref in self.deps(stage) if ref in redone] or \
                    [ref for ref in redone if ref in self.deps_closure(stage)]
            if stale:
                decisions.append((stage, None, f"{stale[0].split(':', 1)[1]} is redone"))
                redone.append(f"{level}:{stage.name}")
                continue
            components = self.components(stage)
            reason = self.why(stage, self.record(stage), components)
            if reason:
                redone.append(f"{level}:{stage.name}")
            decisions.append((stage, sha_json(components), reason))
        return decisions

    def deps_closure(self, stage):
        found, pending = set(), list(self.deps(stage))
        while pending:
            ref = pending.pop()
            if ref in found:
                continue
            found.add(ref)
            level, name = ref.split(":", 1)
            if level == stage.level:
                pending.extend(self.deps(self.stage(level, name)))
        return found

    def print_plan(self, decisions):
        width = max(len(stage.label) for stage, _, _ in decisions)
        for stage, key, reason in decisions:
            if reason is None:
                print(f"stage {stage.label:<{width}}  kept ({key[:12]})", flush=True)
            else:
                print(f"stage {stage.label:<{width}}  redone ({reason})", flush=True)

    def through(self, level, target):
        decisions = self.plan(level, target)
        self.print_plan(decisions)
        redone = [stage for stage, _, reason in decisions if reason is not None]
        if self.dry:
            for stage in redone:
                subprocess.run([self.make, "--no-print-directory", "-f", str(self.makefile), stage.run], cwd=self.root)
            return 0
        for stage in reversed(redone):
            self.remove(stage)
        status = 0
        for stage in redone:
            before = self.components(stage)
            print(f"stage {stage.label}: make {stage.run}", flush=True)
            run = subprocess.run([self.make, "--no-print-directory", "-f", str(self.makefile), stage.run], cwd=self.root)
            self._hashes.clear()
            after = self.components(stage)
            writes = stage.spec.get("writes", [])
            if sha_json(after) != sha_json(before):
                changed = [name for name in set(before["files"]) | set(after["files"])
                           if before["files"].get(name) != after["files"].get(name)]
                others = [name for name in changed if not any(mark in name for mark in writes)]
                if others or {k: v for k, v in before.items() if k != "files"} != \
                        {k: v for k, v in after.items() if k != "files"}:
                    print(f"stage {stage.label}: its inputs changed while it ran "
                          f"({', '.join(self.show(name) for name in sorted(others)[:3]) or 'settings'}); "
                          f"not recorded", file=sys.stderr, flush=True)
                    return run.returncode or 1
            if run.returncode == 0:
                self.write_record(stage, after, "pass", self.outputs(stage))
                print(f"stage {stage.label}: recorded ({sha_json(after)[:12]})", flush=True)
                continue
            if stage.verdict:
                self.write_record(stage, after, "fail", self.outputs(stage))
                print(f"stage {stage.label}: failed, recorded as failed", flush=True)
            else:
                print(f"stage {stage.label}: failed, not recorded", flush=True)
            status = run.returncode
            if stage.failure != "continue" and not stage.verdict:
                return status
        return status


def main():
    parser = argparse.ArgumentParser(prog="stages.py")
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--list")
    parser.add_argument("--make")
    parser.add_argument("--work", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--path", action="append", default=[], metavar="PLACE=PATH")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("rebase")
    plan = commands.add_parser("plan")
    plan.add_argument("level")
    plan.add_argument("stage")
    through = commands.add_parser("through")
    through.add_argument("level")
    through.add_argument("stage")
    through.add_argument("--rebase", action="store_true")
    args = parser.parse_args()
    if os.environ.get("STAGE_KEYS_DATABASE"):
        return 0

    project = Project(args)
    try:
        if args.command == "rebase":
            if not project.dry:
                count = project.rebase()
                print(f"stages: {count} files of {project.build} moved to the present", flush=True)
            return 0
        if args.command == "plan":
            project.print_plan(project.plan(args.level, args.stage))
            return 0
        if args.rebase and not project.dry:
            count = project.rebase()
            print(f"stages: {count} files of {project.build} moved to the present", flush=True)
        return project.through(args.level, args.stage)
    except StageError as error:
        print(f"stages: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
