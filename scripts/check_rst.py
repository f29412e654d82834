#!/usr/bin/env python3
"""Parse reStructuredText files with docutils and list every warning and error."""
import argparse
import os
import re
import subprocess
import sys

try:
    import docutils.core
    from docutils import nodes, utils
    from docutils.parsers.rst import roles
    from docutils.readers import standalone
except ImportError:
    print(f"documents: docutils is not installed for {sys.executable} (Debian package python3-docutils): FAIL")
    sys.exit(2)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WARNING_LEVEL = 2
EXPLICIT_TITLE = re.compile(r"^(.+?)\s*<([^<>]+)>$", re.DOTALL)


# Sphinx roles
# Plain docutils rejects roles that only Sphinx defines. The documents use :doc: alone, which is
# registered here to render its title and to fail where the document it names does not exist.
def document_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    text = utils.unescape(text)
    match = EXPLICIT_TITLE.match(text)
    title, target = match.groups() if match else (text, text)
    source = inliner.document.current_source or inliner.document["source"]
    if target.startswith("/"):
        path = os.path.join(ROOT, target.lstrip("/"))
    else:
        path = os.path.join(os.path.dirname(source), target)
    if not os.path.isfile(path + ".rst"):
        message = inliner.reporter.error(f'unknown document "{target}"', line=lineno)
        problem = inliner.problematic(rawtext, rawtext, message)
        return [problem], [message]
    return [nodes.inline(rawtext, title)], []


roles.register_local_role("doc", document_role)


class Reader(standalone.Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def describe(message, path):
    text = " ".join(message.children[0].astext().split()) if message.children else ""
    source = message.get("source") or path
    line = message.get("line") or 0
    return f"{source}:{line}: {message['type']}: {text}"


def check(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}:0: cannot read: {error}"]

    messages = []
    settings = {
        "_disable_config": True,
        "halt_level": 5,
        "report_level": WARNING_LEVEL,
        "warning_stream": False,
        "traceback": True,
    }
    try:
        document = docutils.core.publish_doctree(
            text, source_path=path, reader=Reader(messages), settings_overrides=settings)
    except Exception as error:
        return [f"{path}:0: docutils stopped: {type(error).__name__}: {error}"]
    # Some messages are raised twice on the same line, such as a short title underline.
    problems = list(dict.fromkeys(describe(message, path) for message in messages
                                  if message["level"] >= WARNING_LEVEL))

    # Images are looked up beside the file that shows them, as a reader of the page would.
    for image in document.findall(nodes.image):
        uri = image["uri"]
        if re.match(r"^[a-z][a-z0-9+.-]*:", uri):
            continue
        if not os.path.isfile(os.path.join(os.path.dirname(path), uri)):
            problems.append(f"{path}:{image.line or 0}: ERROR: image file not found: {uri}")
    return problems


def tracked_files():
    result = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "*.rst"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"documents: git ls-files failed: {result.stderr.strip()}: FAIL")
    return [os.path.relpath(os.path.join(ROOT, name)) for name in result.stdout.split("\0") if name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="files to parse; without any, every .rst file that git tracks")
    parser.add_argument("--exclude", action="append", default=[], metavar="PATH")
    arguments = parser.parse_args()

    paths = arguments.files or tracked_files()
    excluded = {os.path.normpath(os.path.abspath(path)) for path in arguments.exclude}
    paths = [path for path in paths if os.path.normpath(os.path.abspath(path)) not in excluded]
    if not paths:
        print("documents: no files to parse: FAIL")
        return 2

    failed = 0
    for path in paths:
        problems = check(path)
        if problems:
            failed += 1
            print("\n".join(problems))

    verdict = "FAIL" if failed else "PASS"
    print(f"documents: {len(paths)} files parsed, {failed} with errors: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
