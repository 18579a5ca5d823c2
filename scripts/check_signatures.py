#!/usr/bin/env python3
import argparse
import ast
import glob
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# A make variable that no makefile sets (FLOW_HOME, PYTHON_EXE) comes from the
# environment. It is kept as a marker, so that paths under it can be told apart.
MARK = "\x00"
SHELL = "\x01shell\x01"


class Unparsed(Exception):
    pass


def shown(text):
    return re.sub(MARK + r"([^" + MARK + r"]*)" + MARK, r"$(\1)", text).replace(SHELL, "$(shell ...)")


def split_arguments(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def closing(text, start):
    opener = text[start]
    closer = ")" if opener == "(" else "}"
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opener:
            depth += 1
        elif text[index] == closer:
            depth -= 1
            if depth == 0:
                return index
    raise Unparsed(f"unbalanced reference in {text!r}")


class Rule:
    def __init__(self, targets, prerequisites, origin):
        self.targets = targets
        self.prerequisites = prerequisites
        self.origin = origin
        self.recipe = []


# MAKEFILE READER
# Enough of make for the flow's own makefiles: variables of every flavour,
# define blocks, conditionals, includes, rules and the common functions.
class Makefile:
    def __init__(self, root, tools, wanted):
        self.root = root
        self.tools = tools
        self.wanted = set(wanted)
        self.variables = {}
        self.rules = []
        self.phony = set()
        self.read = []
        self.skipped = []
        self.fixed = {}

    # EXPANSION
    def expand(self, text, local=None, used=None):
        local = local or {}
        out = []
        index = 0
        while index < len(text):
            char = text[index]
            if char != "$":
                out.append(char)
                index += 1
                continue
            following = text[index + 1:index + 2]
            if following == "$":
                out.append("$")
                index += 2
            elif following in ("(", "{"):
                end = closing(text, index + 1)
                out.append(self.reference(text[index + 2:end], local, used))
                index = end + 1
            elif following:
                out.append(self.reference(following, local, used))
                index += 2
            else:
                out.append("$")
                index += 1
        return "".join(out)

    def reference(self, inner, local, used):
        match = re.match(r"([a-z-]+)\s+(.*)$", inner, re.S)
        if match and not inner.startswith(("@", "<", "^")):
            return self.function(match.group(1), match.group(2), local, used)
        name = self.expand(inner, local, used)
        if name in local:
            return local[name]
        if name in self.variables:
            flavour, value, origin = self.variables[name]
            if used is not None and origin == self.tools:
                used.setdefault(name, [])
            return self.expand(value, local, used) if flavour == "recursive" else value
        return MARK + name + MARK

    def function(self, name, body, local, used):
        arguments = split_arguments(body)

        def argument(number):
            return self.expand(arguments[number], local, used) if number < len(arguments) else ""

        if name == "call":
            function = argument(0).strip()
            bound = dict(local)
            for number in range(1, len(arguments)):
                bound[str(number)] = argument(number)
            if function not in self.variables:
                raise Unparsed(f"$(call {function},...) of a function that no makefile defines")
            flavour, value, origin = self.variables[function]
            if used is not None and origin == self.tools:
                used.setdefault(function, []).append([bound[str(n)] for n in range(1, len(arguments))])
            return self.expand(value, bound, used)
        if name == "foreach":
            variable = argument(0).strip()
            results = []
            for word in argument(1).split():
                bound = dict(local)
                bound[variable] = word
                results.append(self.expand(",".join(arguments[2:]), bound, used))
            return " ".join(results)
        if name in ("filter", "filter-out"):
            patterns = [re.escape(pattern).replace("%", ".*", 1) for pattern in argument(0).split()]
            keep = name == "filter"
            words = argument(1).split()
            return " ".join(w for w in words if any(re.fullmatch(p, w) for p in patterns) == keep)
        if name == "wildcard":
            found = []
            for pattern in argument(0).split():
                found += sorted(str(Path(p).relative_to(self.root)) for p in glob.glob(str(self.root / pattern)))
            return " ".join(found)
        if name == "patsubst":
            pattern, replacement = argument(0).strip(), argument(1).strip()
            head, _, tail = pattern.partition("%")
            words = []
            for word in argument(2).split():
                if word.startswith(head) and word.endswith(tail) and len(word) >= len(head) + len(tail):
                    stem = word[len(head):len(word) - len(tail)]
                    words.append(replacement.replace("%", stem, 1))
                else:
                    words.append(word)
            return " ".join(words)
        if name == "subst":
            return argument(2).replace(argument(0), argument(1))
        if name in ("addprefix", "addsuffix"):
            affix = argument(0).strip()
            words = argument(1).split()
            return " ".join(affix + w if name == "addprefix" else w + affix for w in words)
        if name in ("dir", "notdir"):
            words = argument(0).split()
            if name == "dir":
                return " ".join(w[:w.rfind("/") + 1] or "./" for w in words)
            return " ".join(w[w.rfind("/") + 1:] for w in words)
        if name in ("sort", "strip", "firstword"):
            words = argument(0).split()
            if name == "sort":
                return " ".join(sorted(set(words)))
            return " ".join(words[:1] if name == "firstword" else words)
        if name == "or":
            for number in range(len(arguments)):
                value = re.sub(MARK + r"[^" + MARK + r"]*" + MARK, "", argument(number)).strip()
                if value:
                    return value
            return ""
        if name == "if":
            return argument(1) if argument(0).strip() else argument(2)
        # The output of a shell command is not known here. It stays a marker,
        # and a stage whose inputs or recipe need it is reported as unparsed.
        if name == "shell":
            return SHELL
        raise Unparsed(f"make function {name} is not handled")

    # READING
    def parse(self, path, name):
        self.read.append(name)
        lines = Path(path).read_text().split("\n")
        conditions = []
        rule = None
        index = 0
        while index < len(lines):
            line = lines[index]
            number = index + 1
            index += 1
            while line.endswith("\\") and index < len(lines):
                following = lines[index]
                index += 1
                line = line[:-1] + " " + (following[1:] if following.startswith("\t") else following.lstrip())
            active = all(conditions)

            # RECIPE LINES
            if line.startswith("\t"):
                if rule is not None and active:
                    rule.recipe.append((line[1:], f"{name}:{number}"))
                continue

            text = re.sub(r"(?<!\\)#.*", "", line).rstrip()
            if not text.strip():
                continue
            word = text.split()[0]

            # CONDITIONALS
            if word in ("ifeq", "ifneq", "ifdef", "ifndef"):
                conditions.append(self.condition(word, text[len(word):].strip()) if active else False)
                continue
            if word == "else":
                if not conditions:
                    raise Unparsed(f"{name}:{number}: else without a conditional")
                conditions[-1] = not conditions[-1] and all(conditions[:-1])
                continue
            if word == "endif":
                if not conditions:
                    raise Unparsed(f"{name}:{number}: endif without a conditional")
                conditions.pop()
                continue
            if not active:
                rule = None
                continue

            # DEFINE BLOCKS
            if word == "define":
                variable = text.split()[1]
                body = []
                while index < len(lines) and lines[index].strip() != "endef":
                    body.append(lines[index])
                    index += 1
                if index == len(lines):
                    raise Unparsed(f"{name}:{number}: define {variable} has no endef")
                index += 1
                self.variables[variable] = ("recursive", "\n".join(body), name)
                rule = None
                continue

            # INCLUDES
            if word in ("include", "-include", "sinclude"):
                for included in self.expand(text[len(word):]).split():
                    target = self.root / included
                    if included in self.wanted and target.is_file():
                        self.parse(target, included)
                    else:
                        self.skipped.append(included)
                rule = None
                continue

            # VARIABLES
            match = re.match(r"^(?:override\s+|export\s+)?([A-Za-z_][A-Za-z0-9_.-]*)\s*(::=|:=|\?=|\+=|=)\s*(.*)$", text)
            if match:
                variable, operator, value = match.groups()
                if variable in self.fixed:
                    rule = None
                    continue
                if operator in (":=", "::="):
                    self.variables[variable] = ("simple", self.expand(value), name)
                elif operator == "?=":
                    self.variables.setdefault(variable, ("recursive", value, name))
                elif operator == "+=" and variable in self.variables:
                    flavour, old, origin = self.variables[variable]
                    addition = self.expand(value) if flavour == "simple" else value
                    self.variables[variable] = (flavour, f"{old} {addition}", origin)
                else:
                    self.variables[variable] = ("recursive", value, name)
                rule = None
                continue

            # RULES
            separator = self.rule_separator(text)
            if separator is None:
                raise Unparsed(f"{name}:{number}: line not understood: {text.strip()}")
            left, width = separator
            targets = self.expand(text[:left]).split()
            right = text[left + width:]
            recipe_inline = None
            if ";" in right:
                right, recipe_inline = right.split(";", 1)
            prerequisites = self.expand(right).split()
            if targets == [".PHONY"]:
                self.phony.update(prerequisites)
                rule = None
                continue
            rule = Rule(targets, prerequisites, f"{name}:{number}")
            if recipe_inline is not None and recipe_inline.strip():
                rule.recipe.append((recipe_inline.strip(), f"{name}:{number}"))
            self.rules.append(rule)
        if conditions:
            raise Unparsed(f"{name}: conditional without endif")

    def condition(self, word, text):
        if word in ("ifdef", "ifndef"):
            defined = self.expand(text).strip() in self.variables
            return defined if word == "ifdef" else not defined
        if text.startswith("(") and text.endswith(")"):
            parts = split_arguments(text[1:-1])
        else:
            parts = re.findall(r"\"([^\"]*)\"|'([^']*)'", text)
            parts = [a or b for a, b in parts]
        if len(parts) != 2:
            raise Unparsed(f"conditional not understood: {word} {text}")
        same = self.expand(parts[0]).strip() == self.expand(parts[1]).strip()
        return same if word == "ifeq" else not same

    @staticmethod
    def rule_separator(text):
        depth = 0
        for index, char in enumerate(text):
            if char in "({":
                depth += 1
            elif char in ")}":
                depth -= 1
            elif char == ":" and depth == 0:
                if text[index + 1:index + 2] == "=":
                    return None
                if index > 0 and text[index - 1] == "&":
                    return index - 1, 2
                width = 2 if text[index + 1:index + 2] == ":" else 1
                return index, width
        return None

    def recipe(self, rule, used):
        automatic = {
            "@": rule.targets[0],
            "<": rule.prerequisites[0] if rule.prerequisites else "",
            "^": " ".join(dict.fromkeys(rule.prerequisites)),
            "@D": str(Path(rule.targets[0]).parent),
            "@F": Path(rule.targets[0]).name,
        }
        commands = []
        for line, origin in rule.recipe:
            commands.append((self.expand(line, automatic, used).lstrip("@-+ "), origin))
        return commands


# TCL SCRIPTS
# Paths under these variables are the platform's or the build folder's.
PLATFORM_WORDS = ("$platform/", "$::platform/", "$::env(FLOW_HOME)", "$env(FLOW_HOME)")
BUILD_WORDS = ("$build/", "$::build/", "$::env(ICE_BUILD)", "$env(ICE_BUILD)")


def tcl_code(text):
    text = re.sub(r"\\\n\s*", " ", text)
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        yield re.sub(r";\s*#.*", "", stripped)


def classify(word, root, top_folders):
    if word.startswith(PLATFORM_WORDS):
        return "platform"
    if word.startswith(BUILD_WORDS) or word.startswith("build/"):
        return "build"
    if word.startswith("/"):
        return "outside"
    first = word.split("/")[0]
    if "$" in word or "[" in word:
        return "unresolved" if first in top_folders else None
    if (root / word).is_file():
        return "repository"
    if first in top_folders:
        return "missing"
    return None


def python_imports(path, root):
    try:
        tree = ast.parse(path.read_text())
    except SyntaxError as error:
        raise Unparsed(f"{path.relative_to(root)}: {error}")
    for node in ast.walk(tree):
        names = []
        if isinstance(node, ast.Import):
            names = [alias.name for alias in node.names]
        elif isinstance(node, ast.ImportFrom) and node.module and node.level == 0:
            names = [node.module]
        for name in names:
            local = path.parent / (name.split(".")[0] + ".py")
            if local.is_file():
                yield str(local.relative_to(root))


# STAGE INPUTS
class Stage:
    def __init__(self, name, rule, signature):
        self.name = name
        self.rule = rule
        self.signature = signature
        self.reads = {}
        self.skips = {}
        self.faults = []

    def read(self, path, reason):
        self.reads.setdefault(path, [])
        if reason not in self.reads[path]:
            self.reads[path].append(reason)

    def skip(self, path, reason):
        self.skips.setdefault(path, reason)


def follow_tcl(stage, path, root, top_folders, seen):
    if path in seen:
        return
    seen.add(path)
    for code in tcl_code((root / path).read_text()):
        sourced = [m.strip("\"{}") for m in re.findall(r"(?:^|[;{\[])\s*source\s+([^\s;}\]]+)", code)]
        for word in sourced:
            kind = classify(word, root, top_folders)
            if kind == "platform":
                stage.skip(word, f"platform file, covered by the tool version (sourced by {path})")
            elif kind == "build":
                stage.skip(word, f"build folder, written by the flow from inputs that a signature holds (sourced by {path})")
            elif kind == "outside":
                if not Path(word).is_file():
                    stage.faults.append(f"{path} sources {word}, which is not installed")
                    continue
                stage.read(word, f"installed file, sourced by {path}")
            elif kind == "repository":
                stage.read(word, f"sourced by {path}")
                follow_tcl(stage, word, root, top_folders, seen)
            else:
                stage.faults.append(f"{path} sources {word}, which is not a file of the repository that can be resolved")
        for word in re.findall(r"[^\s{}\[\]\";]+", code):
            if "/" not in word or word in sourced:
                continue
            kind = classify(word, root, top_folders)
            if kind == "repository":
                stage.read(word, f"named in {path}")
                if word.endswith((".tcl", ".sdc")):
                    follow_tcl(stage, word, root, top_folders, seen)
            elif kind == "missing":
                stage.faults.append(f"{path} names {word}, which is not in the repository")
            elif kind == "unresolved":
                stage.faults.append(f"{path} names {word}, whose variable part cannot be resolved")


def follow_python(stage, path, root, seen):
    if path in seen:
        return
    seen.add(path)
    for module in python_imports(root / path, root):
        stage.read(module, f"imported by {path}")
        follow_python(stage, module, root, seen)


def check_stage(stage, make, root, top_folders, platform):
    used = {}
    seen = set()
    scripts = 0
    for command, origin in make.recipe(stage.rule, used):
        if SHELL in command:
            raise Unparsed(f"{origin}: the recipe needs the output of a shell command")
        for word in re.split(r"[\s;|&<>()\"'=`,]+", command):
            if not word or word.startswith("$"):
                continue
            if MARK in word:
                if platform and word.startswith(platform):
                    stage.skip("$(PLATFORM)", "platform files on the recipe, covered by the tool version")
                    continue
                raise Unparsed(f"{origin}: {shown(word)} uses a variable that no makefile sets")
            kind = classify(word, root, top_folders)
            if kind == "repository":
                stage.read(word, "on the recipe")
                scripts += 1
                if word.endswith((".tcl", ".sdc")):
                    follow_tcl(stage, word, root, top_folders, seen)
                elif word.endswith(".py"):
                    follow_python(stage, word, root, seen)
            elif kind == "missing":
                stage.faults.append(f"the recipe ({origin}) names {word}, which is not in the repository")
    for name in sorted(used):
        stage.read(make.tools, f"defines {name}")
        for arguments in used[name]:
            for word in " ".join(arguments).split():
                if word.endswith(".tcl") and word in stage.reads:
                    stage.reads[word] = [f"script of {name}" if r == "on the recipe" else r for r in stage.reads[word]]
    if not scripts:
        raise Unparsed(f"{stage.rule.origin}: the recipe runs no script of the repository")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=ROOT, help="repository to check")
    parser.add_argument("--makefile", type=Path, help="top makefile, default the repository's Makefile")
    parser.add_argument("--read", nargs="+", default=["tools/tools.mk", "eco/eco.mk"],
                        help="included makefiles that are read, relative to the repository")
    parser.add_argument("--tools", default="tools/tools.mk",
                        help="makefile of tool commands: a stage that uses its definitions reads it")
    args = parser.parse_args()

    root = args.root.resolve()
    makefile = args.makefile or root / "Makefile"
    top_folders = {p.name for p in root.iterdir() if p.is_dir() and p.name not in (".git", "build")}
    make = Makefile(root, args.tools, args.read)
    failed = []

    # MAKEFILES
    # SOURCES is set by a shell command in the Makefile, so the design file's
    # list is read here in its place.
    try:
        design = root / "design.json"
        make.fixed["SOURCES"] = " ".join(json.loads(design.read_text())["files"])
        make.variables["SOURCES"] = ("simple", make.fixed["SOURCES"], "design.json")
        make.parse(makefile, "Makefile")
    except (OSError, KeyError, ValueError, Unparsed) as error:
        print(f"FAIL makefiles not read: {error}")
        return 1
    print(f"read {', '.join(make.read)}; SOURCES from design.json, {len(make.variables['SOURCES'][1].split())} files")
    for name in make.skipped:
        if name not in make.read:
            print(f"skip include {name}: not read, so its rules are not checked")
    for name in args.read:
        if name not in make.read:
            print(f"FAIL {name} is not included by {makefile.name}")
            failed.append(name)

    platform = make.variables.get("PLATFORM", ("simple", "", ""))[1]
    signatures = {}
    for rule in make.rules:
        for target in rule.targets:
            if target.endswith(".sig"):
                signatures[target] = rule

    # STAGES
    # Every rule that makes a file is a stage and must depend on a signature.
    stages = []
    for rule in make.rules:
        if not rule.recipe or all(t.endswith(".sig") for t in rule.targets):
            continue
        if any(t in make.phony for t in rule.targets):
            continue
        found = [p for p in rule.prerequisites if p.endswith(".sig")]
        name = rule.targets[0]
        if len(found) != 1 or found[0] not in signatures:
            print(f"FAIL stage {name} ({rule.origin}) has no signature")
            failed.append(name)
            continue
        stages.append(Stage(found[0][:-len(".sig")], rule, signatures[found[0]]))
    phony = sorted(t for r in make.rules for t in r.targets if t in make.phony and r.recipe)
    print(f"skip {len(phony)} phony targets, which run on every make: {' '.join(phony)}")

    for stage in stages:
        signature = stage.signature
        listed = [p for p in signature.prerequisites if p != "FORCE"]
        print()
        print(f"stage {stage.name}: {' '.join(stage.rule.targets)} ({stage.rule.origin})")
        print(f"  signature {stage.name}.sig ({signature.origin}), {len(listed)} inputs")
        try:
            hashed = re.split(r"[\s;|&<>()\"'=`,]+", " ".join(c for c, _ in make.recipe(signature, None)))
            if any(p not in hashed for p in listed):
                raise Unparsed(f"{signature.origin}: the signature's recipe does not hash its prerequisites")
            for path in listed:
                if SHELL in path or MARK in path:
                    raise Unparsed(f"{signature.origin}: prerequisite {shown(path)} cannot be expanded")
                if classify(path, root, top_folders) == "missing":
                    stage.faults.append(f"the signature lists {path}, which is not in the repository")
            check_stage(stage, make, root, top_folders, platform)
        except (OSError, Unparsed) as error:
            print(f"FAIL {stage.name}: unparsed, {error}")
            failed.append(stage.name)
            continue

        for path, reasons in stage.reads.items():
            status = "read" if path in listed else "miss"
            print(f"  {status} {path}: {', '.join(reasons)}")
        for path, reason in stage.skips.items():
            print(f"  skip {path}: {reason}")
        for path in listed:
            if path not in stage.reads and classify(path, root, top_folders) == "repository":
                print(f"  note {path} is in the signature and not read")
        missing = [p for p in stage.reads if p not in listed]
        for path in missing:
            print(f"FAIL {stage.name}: {path} is read ({', '.join(stage.reads[path])}) and not in its signature")
            failed.append(f"{stage.name} {path}")
        for fault in stage.faults:
            print(f"FAIL {stage.name}: {fault}")
            failed.append(f"{stage.name} {fault}")

    # RESULT
    print()
    checked = sum(len(s.reads) for s in stages)
    if failed:
        print(f"FAIL {len(failed)} faults in {len(stages)} stages: {'; '.join(failed)}")
        return 1
    print(f"PASS {len(stages)} stages, {checked} inputs read, each in its signature")
    return 0


if __name__ == "__main__":
    sys.exit(main())
