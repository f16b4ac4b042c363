#!/usr/bin/env python3
# Prefixed copy of a release's modules
"""Write a copy of one release's RTL in which every module gets a prefix.

  python3 tests/lockstep/rename_modules.py --prefix r21_ --top hotelier_bfd \
      --expect bfd_sram_sp bfd_sram_2p --out DIR FILES...

Each file that defines modules is written to DIR under its own name, with the
declarations, end labels and instantiations of those modules renamed. Files that
define only packages are not copied, so both releases share them, and modules that
the files do not define (macro and cell models) keep their names. DIR/sources.f
lists the written files in the order given, and DIR/shared.f the package files.
Any use of a module name that is not a declaration, an end label or an
instantiation stops the script, as does a top or an expected module that is
missing or never instantiated.
"""

import argparse
import re
import sys
from pathlib import Path

COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_]\w*)")
PACKAGE = re.compile(r"\bpackage\s+([A-Za-z_]\w*)")
OTHER_UNIT = re.compile(r"\b(interface|program|class|primitive|checker|config)\s+[A-Za-z_]\w*")
DECLARATION_BEFORE = re.compile(r"\bmodule\s+$")
END_LABEL_BEFORE = re.compile(r"\bendmodule\s*:\s*$")
INSTANCE_AFTER = re.compile(r"\s*(#\s*\(|[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)*\()")


def fail(text):
    print(f"rename_modules: FAIL: {text}")
    sys.exit(1)


# Blank comments and strings, keeping every offset
def code_only(text):
    return COMMENT_OR_STRING.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True, help="prefix of every module name, such as r21_")
    parser.add_argument("--top", required=True, help="top module, which must be defined and never instantiated")
    parser.add_argument("--expect", nargs="*", default=[], help="modules that must be defined and instantiated")
    parser.add_argument("--out", required=True, type=Path, help="folder of the renamed copy")
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_]\w*", arguments.prefix):
        fail(f"prefix {arguments.prefix!r} does not start a legal name")

    # Read every file and find the modules it defines
    sources = {}
    defined = {}
    for path in arguments.files:
        if not path.is_file():
            fail(f"{path} is missing")
        if path.name in [other.name for other in sources]:
            fail(f"two files are named {path.name}")
        text = path.read_text()
        code = code_only(text)
        other = OTHER_UNIT.search(code)
        if other:
            fail(f"{path}:{line_of(code, other.start())}: {other.group(1)} is not handled")
        modules = MODULE.findall(code)
        packages = PACKAGE.findall(code)
        if modules and packages:
            fail(f"{path} defines modules and packages, which can't be both renamed and shared")
        if not modules and not packages:
            fail(f"{path} defines no module and no package")
        for name in modules:
            if name in defined:
                fail(f"module {name} is defined in {defined[name]} and {path}")
            defined[name] = path
        sources[path] = (text, code, bool(modules))

    for name in [arguments.top] + arguments.expect:
        if name not in defined:
            fail(f"module {name} is not defined in the files given")
    for name in defined:
        if arguments.prefix + name in defined:
            fail(f"{arguments.prefix + name} is already defined, so {name} can't take the prefix")

    # Rename each use, which must be a declaration, an end label or an instantiation
    names = re.compile(r"\b(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b")
    instances = {name: 0 for name in defined}
    declarations = {name: 0 for name in defined}
    written = []
    shared = []
    arguments.out.mkdir(parents=True, exist_ok=True)
    for path, (text, code, has_modules) in sources.items():
        if not has_modules:
            print(f"rename_modules: {path} is shared (packages only)")
            shared.append(path)
            continue
        pieces = []
        last = 0
        for match in names.finditer(code):
            name = match.group(1)
            before = code[max(0, match.start() - 200):match.start()]
            after = code[match.end():match.end() + 200]
            if DECLARATION_BEFORE.search(before):
                declarations[name] += 1
            elif END_LABEL_BEFORE.search(before):
                pass
            elif INSTANCE_AFTER.match(after):
                instances[name] += 1
            else:
                fail(f"{path}:{line_of(code, match.start())}: {name} is used other than as a module")
            pieces.append(text[last:match.start()])
            pieces.append(arguments.prefix + name)
            last = match.end()
        pieces.append(text[last:])
        target = arguments.out / path.name
        target.write_text("".join(pieces))
        written.append(target)

    # Check the top and the expected modules
    for name, count in declarations.items():
        if count != 1:
            fail(f"module {name} is declared {count} times")
    if instances[arguments.top]:
        fail(f"top {arguments.top} is instantiated {instances[arguments.top]} times")
    for name in arguments.expect:
        if not instances[name]:
            fail(f"module {name} is never instantiated")
    unused = [name for name in defined if name != arguments.top and not instances[name]]
    for name in unused:
        print(f"rename_modules: note: module {name} is defined but never instantiated")

    (arguments.out / "sources.f").write_text("".join(f"{path}\n" for path in written))
    (arguments.out / "shared.f").write_text("".join(f"{path}\n" for path in shared))
    print(f"rename_modules: {len(defined)} modules renamed to {arguments.prefix}*, "
          f"{sum(instances.values())} instantiations, {len(written)} files in {arguments.out}")


if __name__ == "__main__":
    main()
