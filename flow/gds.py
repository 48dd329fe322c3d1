import os
import re
import sys

import klayout.db as pya

build = sys.argv[1]
flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream

# KLayout reads the LEF paths of the tech file from the DEF's folder, so they are written relative to it. The folder
# is taken with its links resolved, as KLayout finds it: a build folder that is a link elsewhere otherwise gets paths
# that count up from the link, and a GDS without the LEFs' vias, with warnings only.
folder = os.path.realpath(build)
lefs = [os.path.realpath(os.path.join(platform, "lef", name)) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as template:
    tech = template.read()
entries = ""
for lef in lefs:
    path = os.path.relpath(lef, folder)
    if not os.path.isfile(os.path.join(folder, path)):
        sys.exit("gds: {} is not found at {} from {}".format(lef, path, folder))
    entries += "<lef-files>{}</lef-files>".format(path)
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
if errors:
    sys.exit(1)


# KLayout dates the library and each structure with the time of writing. The dates are set to 0, as its writer does
# with time stamps turned off, so that the same DEF always gives the same GDS.
def clear_dates(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    cleared = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            sys.exit("gds: unreadable record at byte {} of {}".format(offset, path))
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: two dates of six 16-bit fields
            data[offset + 4:offset + length] = bytes(length - 4)
            cleared += 1
        if kind == 0x04:  # ENDLIB
            break
        offset += length
    if cleared == 0:
        sys.exit("gds: no library or structure record in {}".format(path))
    with open(path, "wb") as stream:
        stream.write(data)


clear_dates("final.gds")
