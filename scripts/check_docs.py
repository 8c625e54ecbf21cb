#!/usr/bin/env python3
# ============================================================================
# check_docs.py : every reStructuredText document parses cleanly
# ============================================================================
"""Parse each document with docutils and fail on any warning or error."""
import glob
import io
import sys

try:
    import docutils.core
except ImportError:
    print("check_docs: docutils is not installed")
    sys.exit(1)


def check(path):
    messages = io.StringIO()
    docutils.core.publish_string(
        open(path).read(), source_path=path, writer_name="null",
        settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": messages})
    text = messages.getvalue().strip()
    if text:
        print(text)
    return not text


def main():
    paths = sys.argv[1:] or sorted(glob.glob("doc/*.rst"))
    if not paths:
        print("check_docs: no documents found")
        sys.exit(1)
    results = [check(p) for p in paths]
    print(f"check_docs: {sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
