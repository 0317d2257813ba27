#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^(%s) (\d+) ;\n(.*?)(^END %s)" % (name, name), text, re.M | re.S)
    if not match:
        raise SystemExit("no %s in the layout" % name)
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout with spare islands")
    parser.add_argument("--output", required=True)
    parser.add_argument("--island", default="s3a", help="island to remove")
    parser.add_argument("--gate", default="spare_s5b_nand20", help="spare gate whose input leaves its tie")
    parser.add_argument("--pin", default="A")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    prefix = "spare_%s_" % arguments.island
    moved = "( %s %s )" % (arguments.gate, arguments.pin)

    # island cells removed
    components = section(text, "COMPONENTS")
    kept = [statement for statement in components.group(3).split(";")[:-1]
            if not statement.split()[1].startswith(prefix)]
    removed = components.group(3).count(";") - len(kept)
    text = (text[:components.start()] + "COMPONENTS %d ;\n" % len(kept) + ";".join(kept) + ";\n"
            + text[components.start(4):])

    # their connections removed, nets left without one dropped, and the gate's input moved to a functional net
    nets = section(text, "NETS")
    statements = nets.group(3).split(";")[:-1]
    connection = re.compile(r"\s\( %s\S+ \S+ \)" % re.escape(prefix))
    target = None
    written = []
    for statement in statements:
        words = statement.split()
        head = statement.split("+")[0]
        if moved in head:
            statement = re.sub(r"\s" + re.escape(moved), "", statement, count=1)
        elif (target is None and re.match(r"_\d+_$", words[1]) and "spare_" not in head and "PIN" not in head
              and head.count("(") >= 2):
            target = words[1]
            statement = statement.replace(words[1], "%s %s" % (words[1], moved), 1)
        statement = connection.sub("", statement)
        if "(" not in statement.split("+")[0]:
            continue
        written.append(statement)
    if target is None or moved not in ";".join(written):
        raise SystemExit("no tie connection %s or no functional net found" % moved)
    text = (text[:nets.start()] + "NETS %d ;\n" % len(written) + ";".join(written) + ";\n"
            + text[nets.start(4):])
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print("removed island %s (%d cells), moved %s %s to %s" % (arguments.island, removed, arguments.gate,
                                                                arguments.pin, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
