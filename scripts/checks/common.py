"""Shared parts of the project's own sign-off checks."""

import os
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("ifr_bank", "ifr_dir", "canterbury_ifr")
PARTITIONS = ("ifr_bank", "ifr_dir")
TOP = "canterbury_ifr"
PENDING = os.path.join(ROOT, "signoff", "pending")


class CannotRun(Exception):
    """A missing file, section or figure, or a line that could not be read."""


class Check:
    """Prints what a check read and found, and keeps its verdict."""

    def __init__(self, name):
        self.name = name
        self.misses = []
        self.errors = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def miss(self, key, text):
        self.misses.append((key, text))
        self.say(f"MISS {text}")

    def cannot_run(self, key, text):
        self.errors.append((key, text))
        self.say(f"CANNOT RUN {text}")

    def finish(self):
        """Print the verdict and the pending keys, and return the exit code."""
        listed = pending_keys()
        for key in sorted({key for key, _ in self.misses + self.errors}):
            where = "listed in signoff/pending" if key in listed else "not listed in signoff/pending"
            self.say(f"pending key {key}: {where}")
        if self.errors:
            self.say(f"FAIL: {len(self.errors)} could not run, {len(self.misses)} missed")
            return 2
        if self.misses:
            self.say(f"FAIL: {len(self.misses)} missed")
            return 1
        self.say("PASS")
        return 0


def pending_keys():
    """Keys of the rows in signoff/pending; a missing file has none."""
    keys = set()
    if os.path.exists(PENDING):
        with open(PENDING) as text:
            for line in text:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def read_text_number(path, label):
    """The single number that a small report file holds."""
    if not os.path.exists(path):
        raise CannotRun(f"{label}: {path} is missing")
    with open(path) as text:
        words = text.read().split()
    try:
        return float(words[-1])
    except (IndexError, ValueError):
        raise CannotRun(f"{label}: cannot read a number in {path}") from None


def load_config(level):
    """A level's sign-off configuration with its included limits merged in."""
    path = os.path.join(ROOT, "signoff", f"{level}.toml")
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path, "rb") as text:
        config = tomllib.load(text)
    included = config.pop("include", None)
    if included:
        with open(os.path.join(ROOT, included), "rb") as text:
            limits = tomllib.load(text)
        for table, values in limits.items():
            if isinstance(values, dict):
                merged = dict(values)
                merged.update(config.get(table, {}))
                config[table] = merged
            else:
                config.setdefault(table, values)
    return config


def routed_files(build, level):
    """The routed database's files, or None when the level is not routed."""
    files = {kind: os.path.join(build, level, f"final.{kind}") for kind in ("def", "v", "spef")}
    if all(os.path.exists(path) for path in files.values()):
        return files
    return None
