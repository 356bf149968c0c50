"""Check reports."""

import datetime
import os
import sys
import traceback


class Report:
    """Print each line of a check as it runs, and keep them for a report file."""

    def __init__(self, prefix, path=None):
        self.prefix = prefix
        self.path = path
        self.lines = []
        self.failures = []

    def say(self, text):
        line = f"{self.prefix}: {text}"
        print(line, flush=True)
        self.lines.append(line)

    def check(self, passed, text):
        self.say(f"{'pass' if passed else 'FAIL'}, {text}")
        if not passed:
            self.failures.append(text)

    def fail(self, text):
        self.check(False, text)

    def source(self, path):
        """Name an input with the time it was written, so that a report shows stale inputs."""
        written = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
        self.say(f"reading {path}, written {written}")

    def finish(self):
        if self.failures:
            self.say(f"{len(self.failures)} failed")
        else:
            self.say("all passed")
        if self.path:
            os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def run(check, report):
    """Run a check and fail it, with a report, when it cannot run."""
    try:
        check(report)
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        report.fail(f"could not run: {type(error).__name__}: {error}")
    return report.finish()
