#!/usr/bin/env python3
import argparse
import filecmp
import json
import pathlib
import re
import shutil
import subprocess
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def design_files(design_json):
    design = json.load(open(design_json))
    return design["top"], [pathlib.Path(name) for name in design["files"]]


def write_copy(folder, texts):
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, text in texts:
        path = folder / name
        path.write_text(text)
        paths.append(path)
    (folder / "files.f").write_text("".join(f"{path}\n" for path in paths))


# every module and package renamed, so that two revisions compile in one simulation
def prefix(args):
    _, files = design_files(args.design)
    texts = [(path.name, path.read_text()) for path in files]
    names = sorted({name for _, text in texts for name in DECLARATION.findall(text)}, key=len, reverse=True)
    if not names:
        sys.exit(f"{args.design}: no module found")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    renamed = [(name, pattern.sub(lambda match: args.prefix + match.group(1), text)) for name, text in texts]
    write_copy(pathlib.Path(args.output), renamed)
    print(f"{len(names)} modules and packages of {len(files)} files renamed with prefix {args.prefix}")


# The copy's top is renamed and wrapped, and the wrapper delays one output port by one clock
# cycle. The wrapper keeps the top's own port list, so the plant does not depend on the RTL inside.
def plant(args):
    top, files = design_files(args.design)
    texts = [(path.name, path.read_text()) for path in files]
    header = re.compile(r"^module\s+" + re.escape(top) + r"\b(.*?)\);", re.M | re.S)
    inner = top + "_planted"
    found = [k for k, (_, text) in enumerate(texts) if header.search(text)]
    if len(found) != 1:
        sys.exit(f"{args.design}: the top {top} is declared {len(found)} times")
    name, text = texts[found[0]]
    ports = header.search(text).group(1)
    width = re.search(r"output\s+logic\s*(\[[^\]]+\])?\s*" + re.escape(args.port) + r"\b", ports)
    if not width:
        sys.exit(f"{args.design}: {top} has no output {args.port}")
    texts[found[0]] = (name, header.sub(lambda match: f"module {inner}{match.group(1)});", text, count=1))
    packed = width.group(1) or ""
    wrapper = f"""module {top}{ports});

  logic {packed} {args.port}_early;

  {inner} u_planted (
    .*,
    .{args.port}({args.port}_early)
  );

  always_ff @(posedge {args.clock} or negedge {args.reset}) begin
    if (!{args.reset}) begin
      {args.port} <= '0;
    end else begin
      {args.port} <= {args.port}_early;
    end
  end

endmodule
"""
    texts.append((f"{top}_plant.sv", wrapper))
    write_copy(pathlib.Path(args.output), texts)
    print(f"{args.port} of {top} delayed by one {args.clock} cycle in {args.output}")


# The revision's files are copied below the output folder with their paths from the source root, so
# that a patch written against the revision's source applies with -p1.
def patch(args):
    _, files = design_files(args.design)
    root = pathlib.Path(args.root).resolve()
    copy = pathlib.Path(args.output) / "source"
    if copy.exists():
        shutil.rmtree(copy)
    paths = []
    for path in files:
        try:
            relative = path.resolve().relative_to(root)
        except ValueError:
            sys.exit(f"{args.design}: {path} is not below {root}")
        target = copy / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        paths.append(target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(copy),
                             "-i", str(pathlib.Path(args.patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{args.patch} does not apply to the copy of {args.design}:\n{result.stdout}{result.stderr}")
    changed = [path.name for path, original in zip(paths, files) if not filecmp.cmp(path, original, shallow=False)]
    if not changed:
        sys.exit(f"{args.patch} changes no file of {args.design}")
    (pathlib.Path(args.output) / "files.f").write_text("".join(f"{path}\n" for path in paths))
    print(f"{args.patch} applied to a copy of {args.design} in {copy}: {', '.join(changed)} changed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    renaming = commands.add_parser("prefix")
    renaming.add_argument("--design", required=True)
    renaming.add_argument("--prefix", required=True)
    renaming.add_argument("--output", required=True)
    planting = commands.add_parser("plant")
    planting.add_argument("--design", required=True)
    planting.add_argument("--port", required=True)
    planting.add_argument("--clock", default="clk_core")
    planting.add_argument("--reset", default="rst_core_n")
    planting.add_argument("--output", required=True)
    patching = commands.add_parser("patch")
    patching.add_argument("--design", required=True)
    patching.add_argument("--root", required=True)
    patching.add_argument("--patch", required=True)
    patching.add_argument("--output", required=True)
    args = parser.parse_args()
    {"prefix": prefix, "plant": plant, "patch": patch}[args.command](args)


if __name__ == "__main__":
    main()
