# A DEF's wiring with the LEF abstracts of its cells, streamed as GDS without the cells' layouts, so that a
# layer check such as scripts/tm2_wide_space.drc can read an early database (the power grid stage's, say)
# before it has the placement that flow/gds.py needs.
# klayout -b -r scripts/def_abstract_gds.py -rd def=DEF -rd out=GDS
import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    os.path.abspath("views/wf_ana.lef"),
]
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = platform + "/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(globals()["def"], options)
layout.write(globals()["out"])
print(f"def_abstract_gds: wrote {globals()['out']} from {globals()['def']}")
