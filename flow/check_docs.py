#!/usr/bin/env python3
# Markup check of the documents

import argparse
import io
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import docutils
    import docutils.core
    import docutils.utils
except ImportError:
    print("check_docs: FAIL docutils is not installed")
    sys.exit(1)


def committed_documents():
    result = subprocess.run(["git", "ls-files", "-z", "--", "*.rst"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print("check_docs: FAIL git ls-files: %s" % result.stderr.strip())
        sys.exit(1)
    return sorted(name for name in result.stdout.split("\0") if name)


def parse(path, halt_level, stream):
    # Read no docutils.conf, so that the result does not depend on the user or folder
    settings = {
        "_disable_config": True,
        "halt_level": halt_level,
        "report_level": 2,
        "warning_stream": stream,
        "input_encoding": "utf-8",
    }
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)


def first_paragraph(text):
    return " ".join(text.split("\n\n")[0].split())


MESSAGE = re.compile(r"^\S.*?:\d*: \((WARNING|ERROR|SEVERE)/\d\) ")


def findings(path):
    # List every message of a second pass, because the first stops at the first one
    stream = io.StringIO()
    try:
        parse(path, 5, stream)
    except Exception as error:
        return ["%s: %s: %s" % (path, type(error).__name__, first_paragraph(str(error)))]
    messages = []
    for line in stream.getvalue().splitlines():
        if MESSAGE.match(line):
            messages.append([line])
        elif messages:
            messages[-1].append(line)
    return [first_paragraph("\n".join(message)) for message in messages]


def check(path):
    try:
        parse(path, 2, io.StringIO())
        return []
    except docutils.utils.SystemMessage as error:
        halt = first_paragraph(str(error))
    except Exception as error:
        halt = "%s: %s: %s" % (path, type(error).__name__, first_paragraph(str(error)))
    problems = findings(path)
    if halt not in problems:
        problems.insert(0, halt)
    return problems


def main():
    parser = argparse.ArgumentParser(description="parse documents with docutils, warnings count as errors")
    parser.add_argument("documents", nargs="*", help="documents to check (default: every committed *.rst)")
    arguments = parser.parse_args()

    # Collect the documents
    documents = [os.path.relpath(os.path.abspath(path), ROOT) for path in arguments.documents]
    os.chdir(ROOT)
    documents = documents or committed_documents()
    if not documents:
        print("check_docs: FAIL no documents found")
        return 1
    print("check_docs: docutils %s, %d documents" % (docutils.__version__, len(documents)))

    # Parse each with its own path, so that includes resolve from its folder
    failed = 0
    for path in documents:
        problems = check(path)
        if problems:
            failed += 1
            print("check_docs: FAIL %s" % path)
            for problem in problems:
                print("  %s" % problem)
        else:
            print("check_docs: ok   %s" % path)

    if failed:
        print("check_docs: FAIL %d of %d documents" % (failed, len(documents)))
        return 1
    print("check_docs: PASS %d documents" % len(documents))
    return 0


if __name__ == "__main__":
    sys.exit(main())
