"""Verdict lines and input handling shared by the sign-off scripts."""

import shlex
import sys
import traceback


class Unreadable(Exception):
    """An input that is missing, empty or not in the expected form."""


class Verdict:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def check(self, label, good, text=""):
        print(f"{'pass' if good else 'FAIL'}  {label}" + (f": {text}" if text else ""))
        if not good:
            self.misses.append(label)
        return good

    def figure(self, key, value, digits=3):
        if isinstance(value, float):
            value = f"{value:.{digits}f}"
        print(f"FIGURE {key} {value}")

    def note(self, text):
        print(f"note: {text}")

    def finish(self):
        if self.misses:
            print(f"FAIL {self.name}: {len(self.misses)} misses ({', '.join(self.misses[:5])})")
            return 1
        print(f"PASS {self.name}")
        return 0


def run(name, body):
    """Runs body(verdict) and exits with its result. A missing or unreadable
    input, or any other error, fails the script."""
    verdict = Verdict(name)
    try:
        body(verdict)
    except (Unreadable, OSError) as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print(f"FAIL {name}: the script stopped on an error")
        sys.exit(1)
    sys.exit(verdict.finish())


def need(path):
    """The path, if it is a readable file that is not empty."""
    try:
        with open(path, "rb") as handle:
            if not handle.read(1):
                raise Unreadable(f"{path} is empty")
    except FileNotFoundError:
        raise Unreadable(f"{path} does not exist") from None
    return path


def fill(template, **fields):
    """A tool's command line from its template in tools/tools.mk, with every
    field in braces filled in."""
    for key in fields:
        if "{" + key + "}" not in template:
            raise Unreadable(f"the command template {template!r} has no {{{key}}}")
    return shlex.split(template.format(**{key: " ".join(shlex.quote(str(word)) for word in value)
                                          if isinstance(value, list) else value
                                          for key, value in fields.items()}))
