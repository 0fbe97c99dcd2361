import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

COLUMNS = ("file", "bytes", "sha256", "level", "view", "corner_or_mode", "variant", "source")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    return subprocess.run(["git", "-C", str(root), *args], check=True, capture_output=True, text=True).stdout


# Paths stay as named, since build/ is a link out of the tree.
def shown(path, root):
    path = os.path.abspath(path)
    if path.startswith(str(root) + os.sep):
        return os.path.relpath(path, root)
    return path


def describe(name, levels, root, changed, files):
    """Level, view, corner or mode, variant and source of one handoff file."""
    folder, file = name.split("/", 1)
    stem = Path(file).stem
    level = next((level for level in levels if stem == level or stem.startswith(level + "_")), "")
    rest = stem[len(level) + 1:] if level else ""

    if folder == "upf":
        source = "upf/" + file
        if source in changed:
            source += " (working tree, differs from the commit)"
        return level, folder, rest, "", source + " with verilog/pcn_top.v"

    variant, database, gds = levels[level]
    if folder == "gds":
        return level, "gds", "", variant, shown(gds, root)
    source = shown(database, root)
    if folder in ("sdc", "lib"):
        spef = next(file for file in files if file.startswith(f"spef/{level}_"))
        constraints = f"constraints/{level}_{rest if folder == 'sdc' else 'flow'}.sdc"
        if constraints in changed:
            constraints += " (working tree, differs from the commit)"
        view = "sdc" if folder == "sdc" else "liberty"
        return level, view, rest, variant, f"{source} with {spef} and {constraints}"
    if folder == "verilog":
        return level, "netlist_pg" if rest == "pg" else "netlist", "", variant, source
    view = {"lef": "abstract", "spef": "spef"}[folder]
    return level, view, rest, variant, source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "VARIANT", "DB", "GDS", "COPY"))
    parser.add_argument("--reference", action="append", default=[])
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()
    root = Path(os.path.abspath(options.root))

    # COMMIT AND TREE
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines()]
    lines = [f"# commit\t{commit}"]
    if changed:
        lines.append(f"# tree\tdirty, {len(changed)} tracked files differ from the commit: {' '.join(changed)}")
    else:
        lines.append("# tree\tclean")

    # DATABASES
    levels = {}
    for name, variant, database, gds, copy in options.level:
        levels[name] = (variant, database, gds)
        lines.append(f"# {name}\tflow variant {variant}, stage 6_final, database {shown(database, root)}, "
                     f"sha256 {sha256(copy)}")

    # FILES
    lines.append("\t".join(COLUMNS))
    missing = []
    for name in options.files:
        path = options.handoff / name
        if not path.is_file():
            missing.append(name)
            continue
        level, view, corner, variant, source = describe(name, levels, root, changed, options.files)
        lines.append("\t".join([name, str(path.stat().st_size), sha256(path), level, view, corner, variant, source]))

    # Kit files that the views need but are not copied.
    for reference in options.reference:
        path = Path(reference)
        if not path.is_file():
            missing.append(reference)
            continue
        view = {".lib": "liberty", ".lef": "abstract"}.get(path.suffix, path.suffix.lstrip("."))
        corner = "typical" if path.suffix == ".lib" else ""
        lines.append("\t".join([str(path), str(path.stat().st_size), sha256(path), path.stem, view, corner,
                                "kit", "referenced, not copied"]))

    if missing:
        print("manifest: missing " + " ".join(missing), file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    target = options.handoff / "MANIFEST.tsv"
    if target.is_file() and target.read_text() == text:
        print(f"{target} unchanged")
        return 0
    target.write_text(text)
    print(f"{target}: {len(options.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
