#!/usr/bin/env python3
"""Bad copy of a partition's timing views for the view check"""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the partition, such as eue_tile")
    parser.add_argument("views", help="folder of the partition's built views")
    parser.add_argument("out", help="folder for the bad copy")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.join(arguments.views, arguments.design)
    for corner in ("slow", "typical"):
        for suffix in (".lib", ".sdc"):
            path = "%s_%s%s" % (stem, corner, suffix)
            if not os.path.exists(path):
                print("case: %s is missing" % path)
                return 1
            shutil.copy(path, arguments.out)

    # The fast view as a session with several corners loaded writes it: the
    # slow corner's delays under the fast library's name
    with open(stem + "_slow.lib") as stream:
        text = stream.read()
    text, count = re.subn(r'library\s*\(\s*"?%s_slow"?\s*\)' % re.escape(arguments.design),
                          'library ("%s_fast")' % arguments.design, text, count=1)
    if count != 1:
        print("case: no library name in %s_slow.lib" % stem)
        return 1
    with open(os.path.join(arguments.out, arguments.design + "_fast.lib"), "w") as stream:
        stream.write(text)

    # and its SDC with a driving cell on the ports
    with open(stem + "_fast.sdc") as stream:
        sdc = stream.read()
    with open(os.path.join(arguments.out, arguments.design + "_fast.sdc"), "w") as stream:
        stream.write(sdc + "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]\n")
    print("case: bad views of %s in %s" % (arguments.design, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
