# ==================================================================
# doc_tables.py : common parts of the generated hand-off tables
# ==================================================================

import subprocess
import sys
import textwrap
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    if not Path(path).is_file():
        fail(f"no {what} {path}")
    return Path(path).read_text()


def read_tsv(path, what):
    """Rows of a tab-separated table with a header line, comments skipped."""
    header = None
    rows = []
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields), line=number))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def run_commit(commit):
    """The short name of a commit of this repository, or a failure."""
    try:
        result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", "--short=7", f"{commit}^{{commit}}"],
                                capture_output=True, text=True, cwd=Path(__file__).resolve().parent)
    except OSError as error:
        fail(f"cannot run git: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"commit {commit} is not in this repository")
    return result.stdout.strip()


def banner(name, description):
    rule = ".. " + "=" * 66
    return [rule, f".. {name} : {description}", rule, ""]


def title(text):
    rule = "=" * len(text)
    return [rule, text, rule, ""]


def heading(text):
    return [text, "=" * len(text), ""]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 78) + [""]


def simple_table(headers, rows, wrap=None):
    """A reStructuredText simple table. The last column is wrapped at wrap
    characters, its continuation lines leaving the first column blank."""
    rows = [[str(cell) for cell in row] for row in rows]
    lines_of = []
    for row in rows:
        last = textwrap.wrap(row[-1], wrap) if wrap else [row[-1]]
        lines_of.append([row[:-1] + [last[0] if last else ""]] +
                        [[""] * (len(row) - 1) + [part] for part in last[1:]])
    widths = [len(header) for header in headers]
    for lines in lines_of:
        for line in lines:
            widths = [max(width, len(cell)) for width, cell in zip(widths, line)]

    def render(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    out = [rule, render(headers), rule]
    for lines in lines_of:
        out += [render(line) for line in lines]
    return out + [rule, ""]


def write(path, lines):
    Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"wrote {path}")


# The make command that regenerates a table, as printed in its header
def make_command(run, commit, variant="base"):
    command = f"make tables RUN={run} COMMIT={commit}"
    return command if variant == "base" else f"{command} FLOW_VARIANT={variant}"


# A table of a flow variant says so in its title
def variant_title(text, variant="base"):
    if variant == "base":
        return text
    head, _, tail = text.partition(", ")
    return f"{head} of grade {variant}, {tail}" if tail else f"{text}, grade {variant}"
