import os
import re
import sys

import klayout.db as pya

build = sys.argv[1]
flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream

# KLayout reads the LEF paths of the tech file from the DEF's folder, so they are written relative to it.
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as template:
    tech = template.read()
entries = "".join("<lef-files>{}</lef-files>".format(os.path.relpath(lef, build)) for lef in lefs)
tech = re.sub(r"<lef-files>.*?</lef-files>", entries, tech)
tech_file = os.path.join(build, "klayout.lyt")
with open(tech_file, "w") as output:
    output.write(tech)

cells = " ".join(os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds"))

# The SRAMs have no layout and stay empty cells.
os.chdir(build)
errors = def2stream.merge_gds(pya, "klayout.lyt", "", "final.def", "ludlow_dpd", cells, "", "final.gds",
                              allow_empty="fakeram.*")
sys.exit(1 if errors else 0)
