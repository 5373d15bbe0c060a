#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT_SUFFIXES = (".tcl", ".sdc")
FLOW_SUFFIXES = (".mk", ".tcl", ".py", ".sh", ".yaml")

# Variables that never change a result, or that the project's makefiles set for every run.
UNKEYED_VARIABLES = {"DESIGN_CONFIG", "WORK_HOME", "FLOW_HOME", "MAKEFLAGS"}

# The variable that names each tool, as ORFS reads it, and the option that prints its version.
TOOLS = {
    "openroad": ("OPENROAD_EXE", "-version"),
    "yosys": ("YOSYS_EXE", "-V"),
    "klayout": ("KLAYOUT_CMD", "-v"),
}

# Folders of results from earlier stages, which are keyed through the stage chain.
RESULT_FOLDERS = {"RESULTS_DIR", "OBJECTS_DIR", "REPORTS_DIR", "LOG_DIR"}
# ORFS's own scripts, which the flow's version in every key already covers.
FLOW_FOLDERS = {"SCRIPTS_DIR"}


class StageError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        return None
    with open(path) as file:
        return file.read()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_version(name):
    variable, option = TOOLS[name]
    command = os.environ.get(variable, "").strip()
    if not command:
        raise StageError(f"{variable} is empty, so the {name} that the stage runs is unknown")
    try:
        result = subprocess.run(shlex.split(command) + [option], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise StageError(f"cannot run {variable}={command}: {error}")
    version = " ".join(result.stdout.split())
    if result.returncode != 0 or not version:
        raise StageError(f"'{command} {option}' printed no version (exit code {result.returncode}):\n"
                         f"{result.stderr.strip()}")
    return version


# ORFS is installed without a version of its own, so its makefiles and scripts stand for it.
def flow_version(flow_home):
    digest = hashlib.sha256()
    count = 0
    for folder, subfolders, files in os.walk(flow_home):
        subfolders.sort()
        for name in sorted(files):
            if name == "Makefile" or name.endswith(FLOW_SUFFIXES):
                path = os.path.join(folder, name)
                digest.update(f"{os.path.relpath(path, flow_home)} {file_hash(path)}\n".encode())
                count += 1
    if count == 0:
        raise StageError(f"no flow scripts found under {flow_home}")
    return digest.hexdigest()


def config_names(config):
    names = []
    with open(config) as file:
        for line in file:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|\+=|=)", line)
            if match and match.group(1) not in names:
                names.append(match.group(1))
    return names


def flow_variables(flow_home):
    # ORFS lists every variable that it reads as a top-level key of this file.
    path = os.path.join(flow_home, "scripts", "variables.yaml")
    names = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"([A-Z][A-Z0-9_]*):", line)
            if match:
                names.add(match.group(1))
    if not names:
        raise StageError(f"no variables read from {path}")
    return names


# The config's variables as make expands them for ORFS, with the same variables on the command line.
def expand_settings(config, names, assignments):
    program = (
        "include $(STAGE_CONFIG)\n"
        "$(foreach name,$(STAGE_NAMES),$(info setting $(name)=$($(name))))\n"
        "$(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(info command $(name)=$($(name)))))\n"
        "print: ; @:\n"
    )
    environment = dict(os.environ)
    # Keep the caller's command-line variables, which reach ORFS too, and drop its options (-n, jobserver).
    environment["MAKEFLAGS"] = make_assignments()
    environment.pop("MAKELEVEL", None)
    environment.pop("MFLAGS", None)
    command = ["make", "-s", "--no-print-directory", "-f", "-", f"STAGE_CONFIG={config}",
               f"STAGE_NAMES={' '.join(names)}"] + assignments + ["print"]
    result = subprocess.run(command, input=program, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise StageError(f"make could not read {config}:\n{result.stderr.strip()}")
    values = {}
    command_line = {}
    for line in result.stdout.splitlines():
        if line.startswith("setting "):
            name, _, value = line[len("setting "):].partition("=")
            values[name] = value.strip()
        elif line.startswith("command "):
            name, _, value = line[len("command "):].partition("=")
            command_line[name] = value.strip()
        elif line.strip():
            raise StageError(f"unexpected line while reading {config}: {line}")
    return values, command_line


def make_assignments():
    flags = " " + os.environ.get("MAKEFLAGS", "")
    return flags[flags.index(" -- ") + 1:] if " -- " in flags else ""


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    return not flags.startswith("-") and "n" in flags


def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for character in text:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def resolve(text, here, environment):
    text = text.strip()
    if text.startswith("[") and text.endswith("]"):
        words = tcl_words(text[1:-1])
        if words[:2] == ["file", "join"] and len(words) > 2:
            parts = [resolve(word, here, environment) for word in words[2:]]
            return None if None in parts else os.path.join(*parts)
        if words == ["file", "dirname", "[info script]"]:
            return os.path.dirname(here)
        raise StageError(text)
    match = re.fullmatch(r"\$(?:::)?env\((\w+)\)([\w./+-]*)", text)
    if match:
        name, rest = match.groups()
        if name in RESULT_FOLDERS or name in FLOW_FOLDERS:
            return None
        if name not in environment:
            raise StageError(f"{text} ({name} has no value known to the stage)")
        return environment[name] + rest
    if re.fullmatch(r"[\w./+-]+", text):
        return text
    raise StageError(text)


def sourced_files(path, environment):
    found = []
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if stripped.startswith("#"):
                continue
            match = re.match(r"(?:log_cmd\s+)?(?:source|read_sdc)\s+(.*?)\s*;?\s*$", stripped)
            if not match:
                continue
            try:
                target = resolve(match.group(1), path, environment)
            except StageError as error:
                raise StageError(f"{path}:{number}: cannot resolve the file read by '{stripped}': {error}")
            if target is None:
                continue
            target = os.path.normpath(target)
            if not os.path.isabs(target):
                raise StageError(f"{path}:{number}: '{stripped}' reads a relative path")
            if not os.path.isfile(target):
                raise StageError(f"{path}:{number}: '{stripped}' reads {target}, which does not exist")
            found.append(target)
    return found


def environment_reads(path):
    with open(path, errors="replace") as file:
        return set(re.findall(r"env\((\w+)\)", file.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="project checkout")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--config", help="the level's config.mk, for a stage that ORFS runs")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--key", required=True, help="key file to write")
    parser.add_argument("--previous", action="append", default=[], help="key of a stage that this one follows")
    parser.add_argument("--settings", default="", help="config variables that this stage reads first")
    parser.add_argument("--claimed", default="", help="config variables that some stage of the level reads")
    parser.add_argument("--first", action="store_true", help="the level's first stage, which keys every other setting")
    parser.add_argument("--files", default="", help="further files that the stage reads, which may be absent")
    parser.add_argument("--set", default="", help="NAME=VALUE pairs that make passes to the flow for this stage")
    parser.add_argument("--tools", default="", help="tools that the stage runs besides OpenROAD")
    parser.add_argument("--done", help="record of the stage's last run")
    parser.add_argument("--outputs", default="", help="results that the record stands for")
    parser.add_argument("--stamp", action="store_true", help="record the results present as built from these inputs")
    options = parser.parse_args()

    root = os.path.abspath(options.root)

    def relative(path):
        path = os.path.normpath(os.path.join(root, path))
        return os.path.relpath(path, root) if path.startswith(root + os.sep) else path

    def relative_text(value):
        return value.replace(root + os.sep, "").replace(root, ".")

    # SETTINGS
    assignments = options.set.split()
    passed = {}
    for assignment in assignments:
        name, equals, value = assignment.partition("=")
        if not equals:
            raise StageError(f"--set needs NAME=VALUE, not '{assignment}'")
        passed[name] = value
    if "NUM_CORES" not in passed:
        raise StageError(f"{options.stage}: --set gives no NUM_CORES, the thread count that the stage runs with")
    names = []
    values = {}
    command_line = {}
    if options.config:
        names = config_names(options.config)
        values, command_line = expand_settings(options.config, names, assignments)

    settings = set(options.settings.split())
    unknown = settings - set(names)
    if unknown:
        raise StageError(f"{options.stage}: {' '.join(sorted(unknown))} not set in {relative(options.config) if options.config else 'a config'}")
    notes = []
    if options.first:
        claimed = set(options.claimed.split())
        for name in names:
            if name not in claimed:
                settings.add(name)
                notes.append(f"{options.stage}: {name} is read by no listed stage, so it keys every stage")
        # ORFS variables given on the command line reach the flow as well.
        for name in sorted(command_line.keys() & flow_variables(options.flow_home) - set(names) - set(passed) - UNKEYED_VARIABLES):
            passed[name] = command_line[name]

    # Platform files that the project's scripts source.
    environment = dict(values)
    environment.update(passed)
    platform = values.get("PLATFORM")
    if platform:
        environment.setdefault("PLATFORM_DIR", os.path.join(options.flow_home, "platforms", platform))

    # FILES
    queue = []
    absent = set()
    for path in options.files.split():
        path = os.path.join(root, path)
        if os.path.isfile(path):
            queue.append(os.path.normpath(path))
        else:
            absent.add(relative(path))

    # A missing path in the build folder is a result still to come, such as the folder itself before
    # the first run, so only a missing source counts into the key.
    build = os.path.join(root, "build") + os.sep

    def value_files(value):
        for token in value.split():
            if os.path.isabs(token):
                if os.path.isfile(token):
                    queue.append(os.path.normpath(token))
                elif not os.path.isdir(token) and not os.path.normpath(token).startswith(build):
                    absent.add(relative(token))

    for name in settings:
        value_files(values.get(name, ""))
    for name in passed:
        if name not in names:
            value_files(passed[name])

    hashes = {}
    while queue:
        path = queue.pop(0)
        if path in hashes:
            continue
        hashes[path] = file_hash(path)
        if path.endswith(SCRIPT_SUFFIXES):
            queue.extend(sourced_files(path, environment))
            if path.startswith(root + os.sep):
                for name in environment_reads(path) & set(names) - settings:
                    settings.add(name)
                    value_files(values.get(name, ""))

    # TOOLS
    unchecked = set(options.tools.split()) - TOOLS.keys()
    if unchecked:
        raise StageError(f"{options.stage}: no version check for {' '.join(sorted(unchecked))}")
    tools = {"orfs": flow_version(options.flow_home)}
    for name in ["openroad"] + options.tools.split():
        tools[name] = tool_version(name)

    # KEY
    lines = []
    for path in options.previous:
        with open(path) as file:
            lines.append(f"previous {os.path.basename(path)} {file.readline().split()[-1]}")
    for name in sorted(tools):
        lines.append(f"tool {name}={tools[name]}")
    for name in sorted(settings):
        lines.append(f"setting {name}={relative_text(values.get(name, ''))}")
    for name in sorted(passed):
        if name not in names:
            lines.append(f"passed {name}={relative_text(passed[name])}")
    for path in sorted(hashes, key=relative):
        lines.append(f"file {relative(path)} {hashes[path]}")
    for path in sorted(absent):
        lines.append(f"absent {path}")
    body = "".join(line + "\n" for line in lines)
    text = f"key {hashlib.sha256(body.encode()).hexdigest()}\n" + body

    for note in notes:
        print(note, file=sys.stderr)

    old = read(options.key)
    if text != old:
        os.makedirs(os.path.dirname(options.key) or ".", exist_ok=True)
        with open(options.key + ".part", "w") as file:
            file.write(text)
        os.replace(options.key + ".part", options.key)
        if old is None:
            print(f"{options.stage}: new key")
        else:
            before = set(old.splitlines()[1:])
            changed = [line.split()[1].split("=")[0] for line in lines if line not in before]
            gone = [line.split()[1].split("=")[0] for line in before if line not in set(lines)]
            listed = sorted(set(changed) | set(gone))
            print(f"{options.stage}: inputs changed: {' '.join(listed[:8])}{' ...' if len(listed) > 8 else ''}")

    # RECORD
    # The key's date tells make whether the record of the last run is current: the same date when
    # their contents agree and the results are present, a later one otherwise. A key rewritten by a
    # dry run, or by an edit that was then taken back, therefore reruns nothing.
    done = options.done
    missing = [relative(path) for path in options.outputs.split() if not os.path.isfile(path)]
    if options.stamp and done:
        behind = [path for path in options.previous if read(path[:-len(".key")] + ".done") != read(path)]
        if missing or behind:
            reason = f"{missing[0]} is missing" if missing else "the stage before it is not stamped"
            print(f"{options.stage}: not stamped, because {reason}")
        elif read(done) == text:
            print(f"{options.stage}: already stamped")
        elif dry_run():
            print(f"{options.stage}: would be stamped")
        else:
            with open(done, "w") as file:
                file.write(text)
            print(f"{options.stage}: stamped as built from these inputs")
    if done and os.path.exists(done):
        record = os.stat(done).st_mtime_ns
        if read(done) == text and not missing:
            os.utime(options.key, ns=(record, record))
        elif os.stat(options.key).st_mtime_ns <= record:
            later = max(time.time_ns(), record + 1000)
            os.utime(options.key, ns=(later, later))
        if missing and not dry_run():
            os.remove(done)
            print(f"{options.stage}: {missing[0]} is missing, so the stage will run")


if __name__ == "__main__":
    try:
        main()
    except (StageError, OSError) as error:
        print(f"stage key: {error}", file=sys.stderr)
        sys.exit(1)
