#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout_options.py : layout scripts against OpenROAD's own help
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

HOOKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_hooks.tcl")
DEFAULT_FILES = ["flow/**/*.tcl", "tests/**/*.tcl", "constraints/**/*.sdc"]
# Subcommands of a child interpreter's own command, which are Tcl's
INTERP_METHODS = {"eval", "alias", "aliases", "expose", "hide", "hidden", "invokehidden", "issafe"}
OPTION = re.compile(r"^-[A-Za-z][A-Za-z0-9_]*$")
HELP_OPTION = re.compile(r"(?<![A-Za-z0-9_])-[A-Za-z][A-Za-z0-9_]*")

# Keys and flags of the argument parser of a Tcl command, in its own body
# and the bodies of the procs that it calls
PARSER = r"""
proc parser_options {name} {
    if {[catch {namespace origin ::$name} origin]} { return {} }
    if {[info procs $origin] eq ""} { return {} }
    set bodies [list [info body $origin]]
    foreach word [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_:]*} [lindex $bodies 0]]] {
        foreach candidate [list ::sta::$word ::$word] {
            if {[info procs $candidate] ne ""} {
                lappend bodies [info body $candidate]
                break
            }
        }
    }
    set options {}
    foreach body $bodies {
        foreach line [split [string map [list "\\\n" " "] $body] "\n"] {
            if {[string match *parse_key_args* $line]} {
                lappend options {*}[regexp -all -inline -- {-[A-Za-z][A-Za-z0-9_]*} $line]
            }
        }
    }
    return [lsort -unique $options]
}
"""


# ---------------------------------------------------------------------------
# Tcl reader
# ---------------------------------------------------------------------------
class Word:
    def __init__(self, text, line, braced):
        self.text = text
        self.line = line
        self.braced = braced

    @property
    def literal(self):
        return not self.braced and "$" not in self.text and "[" not in self.text


def matching(text, start, opener, closer):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == opener:
            depth += 1
        elif char == closer:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError(f"unbalanced {opener} from offset {start}")


def commands(text, line):
    """Yield each command of a script as a list of words."""
    index = 0
    words = []
    while index < len(text):
        char = text[index]
        if char in " \t":
            index += 1
        elif char == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
            line += 1
        elif char in "\n;":
            if words:
                yield words
                words = []
            line += char == "\n"
            index += 1
        elif char == "#" and not words:
            while index < len(text) and text[index] != "\n":
                if text[index] == "\\" and text[index + 1:index + 2] == "\n":
                    line += 1
                    index += 1
                index += 1
        else:
            start, start_line, braced = index, line, False
            if text.startswith("{*}", index):
                index += 3
            if index < len(text) and text[index] == "{":
                end = matching(text, index, "{", "}")
                word = text[index + 1:end]
                braced = True
                index = end + 1
            elif index < len(text) and text[index] == '"':
                index += 1
                while text[index] != '"':
                    if text[index] == "[":
                        index = matching(text, index, "[", "]")
                    elif text[index] == "\\":
                        index += 1
                    index += 1
                word = text[start + 1:index]
                index += 1
            else:
                while index < len(text) and text[index] not in " \t\n;":
                    if text[index] == "[":
                        index = matching(text, index, "[", "]")
                    elif text[index] == "\\":
                        index += 1
                    index += 1
                word = text[start:index]
            line += text.count("\n", start, index)
            words.append(Word(word, start_line, braced))
    if words:
        yield words


def bracketed(word):
    """Scripts in the [brackets] of a word, with their first line."""
    text, index = word.text, 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "[":
            end = matching(text, index, "[", "]")
            yield text[index + 1:end], word.line + text.count("\n", 0, index)
            index = end
        index += 1


# Word positions that hold a script or an expression, by command
def script_positions(words):
    name = words[0].text
    count = len(words)
    if name == "proc" and count == 4:
        return [3], []
    if name in ("foreach", "lmap"):
        return [count - 1], []
    if name == "while":
        return [2], [1]
    if name == "for":
        return [1, 3, 4], [2]
    if name in ("catch", "time"):
        return [1], []
    if name in ("eval", "uplevel") and words[-1].braced:
        return [count - 1], []
    if name in ("namespace", "dict") and count > 2 and words[1].text in ("eval", "for", "map", "update", "with"):
        return [count - 1], []
    if name == "expr":
        return [], list(range(1, count))
    if name == "if":
        scripts, expressions, index = [], [1], 2
        while index < count:
            if words[index].text in ("then", "else"):
                index += 1
                continue
            if words[index].text == "elseif":
                expressions.append(index + 1)
                index += 2
                continue
            scripts.append(index)
            index += 1
        return scripts, expressions
    if name == "try":
        scripts, index = [1], 2
        while index < count:
            clause = words[index].text
            step = {"on": 3, "trap": 3, "finally": 1}.get(clause, 1)
            scripts.append(index + step)
            index += step + 1
        return [i for i in scripts if i < count], []
    return [], []


def walk(text, line, path, found, procs):
    for words in commands(text, line):
        scripts, expressions = script_positions(words)
        if words[0].text == "proc" and len(words) == 4:
            procs.add(words[1].text.lstrip(":"))
        if words[0].text == "switch" and words[-1].braced:
            body = [w for c in commands(words[-1].text, words[-1].line) for w in c]
            for word in body[1::2]:
                if word.text != "-":
                    walk(word.text, word.line, path, found, procs)
        for index, word in enumerate(words):
            if index in scripts:
                walk(word.text, word.line, path, found, procs)
            elif index in expressions or not word.braced:
                for script, script_line in bracketed(word):
                    walk(script, script_line, path, found, procs)
        if re.match(r"^\$[A-Za-z_]\w*$", words[0].text) and len(words) > 1 and words[1].literal \
                and re.match(r"^[A-Za-z]\w*$", words[1].text) and words[1].text not in INTERP_METHODS:
            found.append((path, words[0].line, "method " + words[1].text, []))
        elif words[0].literal:
            name = words[0].text.lstrip(":")
            options = [w for w in words[1:] if w.literal and OPTION.match(w.text)]
            found.append((path, words[0].line, name, options))


# ---------------------------------------------------------------------------
# OpenROAD
# ---------------------------------------------------------------------------
def openroad_help(names, openroad):
    """Whether each command exists, its options from help, and Tcl's own."""
    marker = "@@check_layout_options"
    lines = ["interp create core", f'puts "{marker} core [{{core}} eval {{info commands}}]"', PARSER]
    for name in sorted(names):
        if name.startswith("method "):
            method = name.split()[1]
            query = " ".join(f"[info commands ::{space}::*_{method}]" for space in ("odb", "sta"))
            lines.append(f'puts "{marker} command {{{name}}} [llength [concat {query}]]"')
            continue
        lines.append(f'puts "{marker} command {name} [llength [info commands ::{name}]]"')
        lines.append(f"catch {{help {name}}}")
        lines.append(f'puts "{marker} parser [parser_options {name}]"')
    lines.append(f'puts "{marker} end"')
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_layout_options: {openroad} did not run: {error}")
    finally:
        os.unlink(script.name)
    exists, options, parsers, core, current, ended = {}, {}, {}, set(), None, False
    for text in result.stdout.splitlines():
        if text.startswith(marker):
            fields = text.split()
            if fields[1] == "command" and fields[2] == "{method":
                fields = fields[:2] + [fields[2][1:] + " " + fields[3][:-1]] + fields[4:]
            if fields[1] == "core":
                core = set(fields[2:])
            elif fields[1] == "command":
                current = fields[2]
                exists[current] = fields[3] != "0"
                options[current] = None
            elif fields[1] == "parser":
                parsers[current] = set(fields[2:])
            elif fields[1] == "end":
                ended = True
            continue
        if current and (text.startswith(current + " ") or text == current):
            options[current] = set()
        if current and options[current] is not None:
            options[current].update(HELP_OPTION.findall(text))
    if result.returncode != 0 or not ended or not core or set(exists) != set(names):
        sys.exit(f"check_layout_options: {openroad} did not answer every query "
                 f"(exit {result.returncode})\n{result.stderr[-2000:]}")
    return exists, options, parsers, core


# ---------------------------------------------------------------------------
# Audit
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="layout scripts (default: flow and tests); "
                        "the procs of flow and tests are known in any case")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    flow_paths = sorted(path for pattern in DEFAULT_FILES for path in glob.glob(pattern, recursive=True))
    paths = arguments.files or flow_paths
    if not paths:
        sys.exit("check_layout_options: no scripts to read")
    if not os.path.exists(HOOKS):
        sys.exit(f"check_layout_options: missing {HOOKS}")

    # Procs of the hooks and of what the constraints source are known.
    found, procs = [], set()
    walk(open(HOOKS).read(), 1, HOOKS, [], procs)
    for sdc in glob.glob("constraints/**/*.sdc", recursive=True):
        for sourced in re.findall(r"^\s*source\s+([^\s$\[]+)\s*$", open(sdc).read(), re.M):
            if not os.path.exists(sourced):
                sys.exit(f"check_layout_options: {sdc} sources missing {sourced}")
            walk(open(sourced).read(), 1, sourced, [], procs)
    for path in set(flow_paths) - set(paths):
        walk(open(path).read(), 1, path, [], procs)
    for path in paths:
        try:
            walk(open(path).read(), 1, path, found, procs)
        except (ValueError, IndexError) as error:
            sys.exit(f"check_layout_options: {path}: cannot read: {error}")

    names = {name for _, _, name, _ in found if name not in procs}
    exists, options, parsers, core = openroad_help(names, arguments.openroad)

    # An option that the command's parser takes but its help leaves out
    # (an old name kept for compatibility) is noted and passes.
    faults, notes = [], []
    for path, line, name, used in found:
        if name in procs or name in core:
            continue
        if not exists[name]:
            kind = "method of the database or timer" if name.startswith("method ") else "command"
            faults.append(f"{path}:{line}: {name}: no such {kind} in OpenROAD")
            continue
        for word in used:
            if options[name] is not None and word.text in options[name]:
                continue
            if word.text in parsers.get(name, ()):
                notes.append(f"{path}:{word.line}: {name} {word.text}: taken by OpenROAD's parser, not in its help")
            elif options[name] is None and not parsers.get(name):
                faults.append(f"{path}:{word.line}: {name} {word.text}: OpenROAD has neither help nor parser to check it")
            else:
                faults.append(f"{path}:{word.line}: {name} {word.text}: no such option in OpenROAD")

    for text in notes + faults:
        print(text)
    checked = len({(name, w.text) for _, _, name, used in found for w in used})
    print(f"check_layout_options: {len(paths)} scripts, {len(found)} commands, "
          f"{checked} command options, {len(notes)} notes, {len(faults)} faults")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
