import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of a level's views with one Liberty pin removed")
    parser.add_argument("--source", required=True, help="the level's folder of views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", required=True, help="the Liberty file to spoil")
    parser.add_argument("--drop-pin", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    if not (source / args.file).is_file():
        sys.exit(f"case: {source / args.file} is missing")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # the large views are linked, not copied
    for path in source.iterdir():
        if path.name != args.file:
            (out / path.name).symlink_to(path.resolve())

    text = (source / args.file).read_text()
    found = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(args.drop_pin) + r'"?\s*\)\s*\{', text, re.M)
    if not found:
        sys.exit(f"case: {args.file} has no pin {args.drop_pin}")
    depth = 0
    for end in range(found.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    (out / args.file).write_text(text[:found.start()] + text[end + 1:].removeprefix("\n"))
    print(f"case: {out / args.file} without pin {args.drop_pin}")


if __name__ == "__main__":
    main()
