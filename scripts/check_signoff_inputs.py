#!/usr/bin/env python3
"""Check that a sign-off target of the Makefile makes every file its runs read.

For each make target named on the command line, a dry run with every target
taken as out of date (make -nB --debug=b) lists the files that the target
makes, in order (with the other members of a grouped target, from make's
database), and the sign-off runs that its recipe starts. Each run's
configuration and design description are then read, and every path they name
must be one of these:

- a committed file, or a glob that matches at least one (under a folder other
  than build/);
- a file under build/ that the dry run makes before that sign-off run starts;
- a file or glob under a folder whose copy stamp (patched.txt) the dry run
  makes before that run (the stamp's recipe writes the whole copy);
- a file under the --out folder of a sign-off run started earlier by the same
  target (the tile's report, which the top reads).

Prints one line a target and exits 1 when a path has no maker, when the dry
run fails, or when it starts no sign-off run. Works from any state of build/,
since -B makes the dry run list every file the target depends on.
"""
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

ALSO = re.compile(r"^#  Also makes: (.+)$")
REMAKE = re.compile(r"^\s*Must remake target '([^']+)'\.$")
RUN = re.compile(r"^signoff run (\S+\.toml)\b.*--out (\S+)")
PATH = re.compile(r"^[\w.*\-/\[\]]+$")


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def named_paths(config):
    """Paths that a configuration, its included limits and its design name."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    documents = [data]
    if "include" in data:
        with open(data["include"], "rb") as handle:
            documents.append(tomllib.load(handle))
    if "design" not in data:
        raise ValueError(f"{config}: no design")
    with open(data["design"]) as handle:
        documents.append(json.load(handle))
    paths = []
    for document in documents:
        for text in strings(document):
            if "/" in text and PATH.match(text) and not text.startswith(("http", "+")):
                paths.append(text)
    return data["design"], paths


def groups(target, env):
    """Members of each grouped target (a b &: ...), from make's database.

    The dry run names only the member that make reached first."""
    done = subprocess.run(["make", "-pq", "--no-print-directory", target],
                          capture_output=True, text=True, env=env)
    if done.returncode not in (0, 1):
        raise RuntimeError(f"make -pq {target} exits {done.returncode}: {done.stderr.strip()[-400:]}")
    members = {}
    for line in done.stdout.splitlines():
        match = ALSO.match(line)
        if match:
            group = match.group(1).split()
            for name in group:
                members[name] = group
    return members


def dry_run(target):
    env = dict(os.environ, LC_ALL="C")
    members = groups(target, env)
    done = subprocess.run(["make", "-nB", "--debug=b", "--no-print-directory", target],
                          capture_output=True, text=True, env=env)
    if done.returncode != 0:
        raise RuntimeError(f"make -nB {target} exits {done.returncode}: {done.stderr.strip()[-400:]}")
    made = []
    runs = []
    for line in done.stdout.splitlines():
        match = REMAKE.match(line)
        if match:
            made.extend(members.get(match.group(1), [match.group(1)]))
            continue
        match = RUN.match(line)
        if match:
            runs.append((match.group(1), match.group(2), len(made)))
    if not made:
        raise RuntimeError(f"make -nB {target} lists no file it makes")
    if not runs:
        raise RuntimeError(f"make -nB {target} starts no sign-off run")
    return made, runs


def check_target(target):
    made, runs = dry_run(target)
    problems = []
    outs = []
    for config, out, count in runs:
        before = set(made[:count])
        stamps = [os.path.dirname(name) + "/" for name in before if os.path.basename(name) == "patched.txt"]
        design, paths = named_paths(config)
        for path in paths:
            if not path.startswith("build/"):
                if not glob.glob(path):
                    problems.append(f"{config} ({design}): {path} matches no committed file")
                continue
            if path in before:
                continue
            if any(path.startswith(stamp) for stamp in stamps):
                continue
            if any(path.startswith(earlier.rstrip("/") + "/") for earlier in outs):
                continue
            problems.append(f"{config} ({design}): nothing that make {target} runs before it makes {path}")
        outs.append(out)
    return runs, problems


def main(targets):
    if not targets:
        print("usage: check_signoff_inputs.py TARGET...", file=sys.stderr)
        return 2
    failed = False
    for target in targets:
        try:
            runs, problems = check_target(target)
        except (RuntimeError, ValueError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            print(f"FAIL {target}: {error}")
            failed = True
            continue
        configs = ", ".join(config for config, _, _ in runs)
        if problems:
            failed = True
            print(f"FAIL {target} ({configs}): {len(problems)} named files have no maker")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"PASS {target} ({configs}): every named file is committed or made first")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
