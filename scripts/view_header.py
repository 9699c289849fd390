#!/usr/bin/env python3
# ==============================================================================
# view_header.py: first line of the hand-off views
# ==============================================================================

import argparse
import re
import sys

# Comment forms by file type
COMMENTS = {
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".lib": ("/* ", " */"),
}

WRITER_LINE = re.compile(r"^(#|/\*)\s*generated-by:")


def comment_form(path):
    for suffix, form in COMMENTS.items():
        if path.endswith(suffix):
            return form
    raise ValueError(f"{path}: no comment form for this file type")


def header(path, target):
    opening, closing = comment_form(path)
    return f"{opening}Written by make {target} from the routed carillon block{closing}\n"


def rewrite(path, target):
    with open(path) as source:
        lines = source.readlines()
    opening = comment_form(path)[0].strip()
    if not lines or not WRITER_LINE.match(lines[0]) or not lines[0].startswith(opening):
        raise ValueError(f"{path}: first line is not the writer's generated-by comment")
    lines[0] = header(path, target)
    check_body(path, lines)
    with open(path, "w") as view:
        view.writelines(lines)


def check(path, target):
    with open(path) as source:
        lines = source.readlines()
    if not lines or lines[0] != header(path, target):
        raise ValueError(f"{path}: first line is not the make {target} header")
    check_body(path, lines)


# A second writer line would name the tool in a committed view.
def check_body(path, lines):
    for number, line in enumerate(lines[1:], start=2):
        if "generated-by:" in line:
            raise ValueError(f"{path}:{number}: generated-by line after the header")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", default="views", help="make target named in the header")
    parser.add_argument("--check", action="store_true", help="only check the header, write nothing")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.views:
        try:
            if arguments.check:
                check(path, arguments.target)
            else:
                rewrite(path, arguments.target)
        except (OSError, ValueError) as error:
            print(f"ERROR: {error}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
