#!/usr/bin/env python3
"""Save a PNG of an OpenROAD database, drawn by OpenROAD's own viewer."""

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

VIEW = """\
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
save_image -resolution {resolution} {picture}
"""

LOAD = """\
read_db {database}
gui::show "source {view}" false
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("picture", type=pathlib.Path)
    # At more than about 0.15 um a pixel the viewer leaves standard cells out.
    parser.add_argument("--resolution", type=float, default=0.12, help="um per pixel")
    args = parser.parse_args()

    args.picture.parent.mkdir(parents=True, exist_ok=True)
    args.picture.unlink(missing_ok=True)

    with tempfile.TemporaryDirectory() as work:
        # The viewer needs a Qt platform but no display.
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", XDG_RUNTIME_DIR=work)
        view = pathlib.Path(work, "view.tcl")
        load = pathlib.Path(work, "load.tcl")
        view.write_text(VIEW.format(resolution=args.resolution, picture=args.picture.resolve()))
        load.write_text(LOAD.format(database=args.database.resolve(), view=view))
        result = subprocess.run(
            [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit", str(load)],
            env=environment,
            check=False,
        )

    if result.returncode != 0 or not args.picture.exists():
        sys.exit(f"no picture written for {args.database}")


if __name__ == "__main__":
    main()
