#!/usr/bin/env python3
"""Render every reStructuredText document and fail on any warning or error."""
import sys
from pathlib import Path

import docutils.core
import docutils.utils


def render(path):
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": None}
    messages = []

    class Collect:
        def write(self, text):
            messages.append(text)

        def flush(self):
            pass

    settings["warning_stream"] = Collect()
    docutils.core.publish_doctree(
        path.read_text(encoding="utf-8"),
        source_path=str(path),
        settings_overrides=settings,
    )
    return [m.strip() for m in messages if m.strip()]


def main(argv):
    root = Path(__file__).resolve().parent.parent
    files = [Path(a) for a in argv[1:]] or sorted(root.glob("*.rst")) + sorted((root / "doc").glob("*.rst")) + sorted((root / "runs").glob("*.rst")) + sorted((root / "tools").glob("*.rst"))
    if not files:
        print("no documents found")
        return 1
    bad = 0
    for path in files:
        problems = render(path)
        for problem in problems:
            print(problem)
        bad += bool(problems)
        print(f"{'FAIL' if problems else 'ok'}: {path}")
    print(f"{len(files) - bad} documents clean, {bad} with problems")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
