#!/usr/bin/env python3
"""Parse every reStructuredText file under a folder and fail on any error."""
import pathlib
import sys

import docutils.core
import docutils.utils


def main(folder):
    files = sorted(pathlib.Path(folder).rglob("*.rst"))
    if not files:
        print(f"no .rst files under {folder}")
        return 1
    bad = 0
    for path in files:
        try:
            docutils.core.publish_doctree(
                path.read_text(),
                source_path=str(path),
                settings_overrides={"halt_level": docutils.utils.Reporter.WARNING_LEVEL,
                                    "report_level": docutils.utils.Reporter.WARNING_LEVEL},
            )
        except Exception as error:
            print(f"{path}: {error}")
            bad += 1
    print(f"{len(files)} files read, {bad} with errors")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "doc"))
