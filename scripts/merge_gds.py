"""Bhola-ACQ GDS merge"""

# Run as: klayout -zz -r scripts/merge_gds.py -rd platform=DIR -rd def_file=FILE -rd out_file=FILE -rd lefs="A B" -rd srams="A B"

import glob
import os
import sys

import pya

# Read the kit's layer map from its technology file
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# Give LEF files with full paths, because the technology file's paths count from the DEF's folder.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split() + srams.split()]
lefdef.read_lef_with_def = False

# Take cells from the kit's GDS
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"merge_gds: read {path}, {library.cells()} cells", flush=True)

# Write the SRAMs, which have no GDS in the kit, as outlines without metal.
# Their LEF abstract puts 24 nm pins 24 nm from its M4 supply straps, which the deck reads as M4.S.2 and M4.W.5 faults.
# The sign-off takes a macro without metal as a black box, draws its LEF pins and checks the top's wires against them.
sram_options = tech.load_layout_options
sram_config = sram_options.lefdef_config
sram_config.lef_files = [os.path.abspath(lefs.split()[0])]
sram_config.produce_lef_pins = False
sram_config.produce_lef_labels = False
sram_config.produce_obstructions = False
sram_options.lefdef_config = sram_config
for path in srams.split():
    library = pya.Layout()
    library.read(os.path.abspath(path), sram_options)
    libraries.append(library)
    print(f"merge_gds: read {path} as its outline", flush=True)
lefdef.macro_layouts = libraries
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}", flush=True)

# Fail on any placed cell that came out empty
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    print(f"merge_gds: FAIL cells without shapes: {' '.join(empty)}")
    sys.exit(1)

layout.write(out_file)
print(f"merge_gds: wrote {out_file}, {len(list(top.each_inst()))} instances", flush=True)
