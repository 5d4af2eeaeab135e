#!/usr/bin/env python3
import re
import sys

# A view's own leading comments name the program and libraries that wrote it. They are replaced by
# one line that names the project's generator, so the committed view stays the same across tool
# versions. Liberty also loses its whole-line comments.
generator, source, target = sys.argv[1:]
with open(source) as file:
    lines = file.read().splitlines()

liberty = source.endswith(".lib")
comment = re.compile(r"^\s*/\*.*\*/\s*$") if liberty else re.compile(r"^\s*#")

start = 0
while start < len(lines) and (comment.match(lines[start]) or not lines[start].strip()):
    start += 1
if start == len(lines):
    sys.exit(f"view_header: {source} holds nothing but comments")

body = lines[start:]
if liberty:
    body = [line for line in body if not comment.match(line)]
first = f"/* {generator} */" if liberty else f"# {generator}"

with open(target, "w") as file:
    file.write("\n".join([first] + body) + "\n")
