#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# changed_mutants.py  Mutated RTL copies from a table of substitutions
# ---------------------------------------------------------------------------
import argparse
import json
import pathlib
import shlex
import sys

CONTROL = "control"


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def read_table(path):
    """Substitutions of each mutant in table order, as (file, text, replacement)."""
    mutants = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                fields = shlex.split(text, posix=True)
            except ValueError as error:
                raise InputError(f"{path} line {number}: unparsed line '{text}' ({error})") from None
            if len(fields) != 4 or not all(fields[:3]):
                raise InputError(f"{path} line {number}: unparsed line '{text}', expected a name, a file, "
                                 "a text and its replacement")
            name, file_name, original, replacement = fields
            if name == CONTROL:
                raise InputError(f"{path} line {number}: '{CONTROL}' is the unmutated run, not a mutant name")
            if original == replacement:
                raise InputError(f"{path} line {number}: {name} replaces a text by itself")
            mutants.setdefault(name, []).append((file_name, original, replacement, number))
    if not mutants:
        raise InputError(f"{path}: no mutants")
    return mutants


def design_files(path):
    with open(path) as channel:
        return json.load(channel)["files"]


# ---------------------------------------------------------------------------
# Substitution
# ---------------------------------------------------------------------------
def mutate(table_path, name, substitutions, files):
    """Text of each mutated file, every substitution found exactly once."""
    texts = {}
    for file_name, original, replacement, number in substitutions:
        if file_name not in files:
            raise InputError(f"{table_path} line {number}: {name}: {file_name} is not a file of the design")
        if file_name not in texts:
            texts[file_name] = pathlib.Path(file_name).read_text()
        count = texts[file_name].count(original)
        if count != 1:
            found = "not found" if count == 0 else f"found {count} times"
            raise InputError(f"{table_path} line {number}: {name}: text '{original}' {found} in {file_name}, "
                             "needs exactly one")
        texts[file_name] = texts[file_name].replace(original, replacement)
    return texts


def write_if_changed(path, text):
    """Keeps the file's time when its text is unchanged, so make rebuilds
    only what a change touches."""
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def apply(table_path, design_path, name, out):
    files = design_files(design_path)
    texts = {}
    if name != CONTROL:
        mutants = read_table(table_path)
        if name not in mutants:
            raise InputError(f"{table_path}: no mutant {name}")
        texts = mutate(table_path, name, mutants[name], files)

    out.mkdir(parents=True, exist_ok=True)
    changed = False
    listed = []
    for file_name in files:
        if file_name in texts:
            copy = out / pathlib.Path(file_name).name
            changed |= write_if_changed(copy, texts[file_name])
            listed.append(str(copy))
        else:
            listed.append(file_name)
    file_list = out / "rtl_files.f"
    if changed:
        file_list.unlink(missing_ok=True)
    return write_if_changed(file_list, "\n".join(listed) + "\n")


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Mutated RTL copies from a table of substitutions")
    commands = parser.add_subparsers(dest="command", required=True)
    names = commands.add_parser("names", help="print the mutant names in table order")
    names.add_argument("table")
    check = commands.add_parser("check", help="apply every mutant in memory")
    check.add_argument("--table", required=True)
    check.add_argument("--design", required=True, help="design file whose RTL the mutants change")
    write = commands.add_parser("apply", help=f"write one mutant's copies and file list, or '{CONTROL}'")
    write.add_argument("--table", required=True)
    write.add_argument("--design", required=True)
    write.add_argument("--name", required=True)
    write.add_argument("--out", required=True, help="folder of the copies and rtl_files.f")
    args = parser.parse_args()

    try:
        if args.command == "names":
            print(" ".join(read_table(args.table)))
        elif args.command == "check":
            mutants = read_table(args.table)
            files = design_files(args.design)
            rows = 0
            for name, substitutions in mutants.items():
                mutate(args.table, name, substitutions, files)
                rows += len(substitutions)
            print(f"mutants: {len(mutants)} mutants in {rows} substitutions of {args.table}, "
                  "each text found exactly once")
        else:
            changed = apply(args.table, args.design, args.name, pathlib.Path(args.out))
            if changed:
                print(f"mutants: {args.name} written to {args.out}")
    except (OSError, UnicodeDecodeError, KeyError, json.JSONDecodeError, InputError) as error:
        print(f"FAIL mutants: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
