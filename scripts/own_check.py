"""Open items, verdicts and tool runs shared by the project's own checks."""

import os
import shutil
import subprocess
import time


class CannotRun(Exception):
    pass


def read_pending(path, prefix):
    """The project's own rows, KEY and reason, whose key has no colon and starts with prefix."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or ":" in fields[0] or not fields[0].startswith(prefix):
            continue
        rows[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


class Check:
    def __init__(self, title, prefix, pending_path, items):
        self.title = title
        self.prefix = prefix
        self.pending = read_pending(pending_path, prefix)
        self.failed = []
        self.open = []
        for key in sorted(set(self.pending) - set(items)):
            print(f"FAIL pending: {prefix}{key} names no check of this script")
            self.failed.append(f"{prefix}{key}")

    def result(self, name, problems, figure):
        status = "FAIL" if problems else "PASS"
        if problems and name in self.pending:
            status = "OPEN"
        print(f"{status} {self.prefix}{name}: {figure}")
        if status == "OPEN":
            print(f"    pending: {self.pending[name]}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    ... {len(problems) - 20} more")
        if status == "FAIL":
            self.failed.append(name)
        if status == "OPEN":
            self.open.append(name)
        if not problems and name in self.pending:
            print(f"FAIL {self.prefix}{name}: passes, so its pending row must be removed")
            self.failed.append(name)

    def finish(self):
        if self.failed:
            print(f"{self.title} failed: {', '.join(self.failed)}")
            return 1
        if self.open:
            print(f"{self.title} open: {', '.join(self.open)} (pending)")
            return 0
        print(f"{self.title} passed")
        return 0


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"{what} {path} does not exist")
    return path


def run_tool(command, log, timeout, env=None, cwd=None):
    """Run a tool to completion with its output in log; a missing tool, a time-out or an error stops the check."""
    if shutil.which(command[0]) is None and not os.path.isfile(command[0]):
        raise CannotRun(f"{command[0]} is not installed")
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                     env=env, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} ran past {timeout} s (log {log})")
    if process.returncode != 0:
        tail = open(log, errors="replace").read().splitlines()[-5:]
        raise CannotRun(f"{os.path.basename(command[0])} stopped with exit code {process.returncode} (log {log}): "
                        + " | ".join(tail))
    print(f"    {os.path.basename(command[0])}: {time.time() - start:.0f} s, log {log}")
    return open(log, errors="replace").read()


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    return need_file(os.path.join(root, "ihp-sg13g2", "libs.ref", *parts), "kit file")


def platform_path(*parts):
    root = os.environ.get("FLOW_HOME")
    if not root:
        raise CannotRun("FLOW_HOME is not set")
    return need_file(os.path.join(root, "platforms", "ihp-sg13g2", *parts), "platform file")
