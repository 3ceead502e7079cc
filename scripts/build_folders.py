#!/usr/bin/env python3
"""Build folders of make targets, read from the make files"""

import argparse
import glob
import re
import sys

ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$")
RULE = re.compile(r"^([^\t#=:][^=:]*?)\s*::?(?!=)\s*(.*)$")
REFERENCE = re.compile(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]")
ROOT = "<build>"
FOLDER = re.compile(re.escape(ROOT) + r"/([A-Za-z0-9_.-]+)")


def logical_lines(text):
    """Lines of a make file with continuations joined."""
    joined = []
    for line in text.splitlines():
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    return joined


def parse(paths):
    """Variables, rule prerequisites and recipes of the given make files."""
    variables = {"BUILD": ROOT}
    rules = {}
    for path in paths:
        recipe = None
        for line in logical_lines(open(path).read()):
            if line.startswith("\t"):
                if recipe is not None:
                    recipe.append(line.strip())
                continue
            recipe = None
            text = line.split("#", 1)[0].rstrip()
            if not text.strip():
                continue
            assignment = ASSIGNMENT.match(text)
            if assignment and assignment.group(1) != "BUILD":
                name, operator, value = assignment.groups()
                if operator == "+=":
                    variables[name] = variables.get(name, "") + " " + value
                elif operator == "?=":
                    variables.setdefault(name, value)
                else:
                    variables[name] = value
                continue
            rule = RULE.match(text)
            if rule and not text.startswith((".PHONY", "-include", "include")):
                recipe = []
                for target in rule.group(1).split():
                    entry = rules.setdefault(target, {"prerequisites": [], "recipes": []})
                    entry["prerequisites"].append(rule.group(2))
                    entry["recipes"].append(recipe)
    return variables, rules


def expand(text, variables, depth=0):
    """Text with variable references replaced, functions left as they are."""
    if depth > 20:
        return text
    return REFERENCE.sub(lambda match: expand(variables.get(match.group(1), ""), variables, depth + 1), text)


def folders_of(target, variables, rules, seen=None):
    """Top-level build folders that a target or its prerequisites name."""
    seen = set() if seen is None else seen
    if target in seen:
        return set()
    seen.add(target)
    found = set()
    for name, entry in rules.items():
        if name != target and not ("%" in name and re.fullmatch(re.escape(name).replace("%", ".+"), target)):
            continue
        texts = entry["prerequisites"] + [line for recipe in entry["recipes"] for line in recipe]
        for text in texts:
            expanded = expand(text, variables)
            found |= set(FOLDER.findall(expanded))
        for prerequisite in " ".join(entry["prerequisites"]).split():
            for word in expand(prerequisite, variables).split():
                if word in rules:
                    found |= folders_of(word, variables, rules, seen)
    return found


def chains(targets, paths):
    """Targets grouped so that any two sharing a build folder share a group, in the given order."""
    variables, rules = parse(paths)
    rules = {expand(name, variables): entry for name, entry in rules.items()}
    folders = {target: folders_of(target, variables, rules) for target in targets}
    groups = []
    for target in targets:
        joined = [group for group in groups if any(folders[target] & folders[other] for other in group)]
        merged = [target]
        for group in joined:
            groups.remove(group)
            merged = group + merged
        groups.append(sorted(merged, key=targets.index))
    groups.sort(key=lambda group: targets.index(group[0]))
    return groups, folders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--mk", nargs="*", default=sorted(glob.glob("mk/*.mk")))
    arguments = parser.parse_args()
    groups, folders = chains(arguments.targets, arguments.mk)
    for target in arguments.targets:
        print(f"{target:<20} {' '.join(sorted(folders[target])) or '-'}")
    for group in groups:
        if len(group) > 1:
            print("chain " + " ".join(group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
