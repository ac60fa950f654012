"""The spare and decap checks' view of a database or DEF, written by scripts/layout_dump.tcl."""

import json
import os

from own_check import CannotRun, need_file, run_tool


def layout_dump(path, folder, root):
    need_file(path, "layout")
    dump = os.path.join(folder, "layout.json")
    env = dict(os.environ, CHECK_LAYOUT=os.path.abspath(path), CHECK_DUMP=os.path.abspath(dump),
               FLOW_OUT=os.environ.get("FLOW_OUT", "build/flow"))
    if os.path.exists(dump):
        os.remove(dump)
    text = run_tool(["openroad", "-threads", "4", "-no_init", "-exit", os.path.join(root, "scripts", "layout_dump.tcl")],
                    os.path.join(folder, "openroad.log"), 600, env=env, cwd=root)
    if "layout written" not in text:
        raise CannotRun(f"openroad wrote no layout for {path}")
    layout = json.load(open(dump))
    if not layout["rows"]:
        raise CannotRun(f"{path} has no rows")
    return layout
