# Port partition ECO settings

# Time setup as sign-off does, without scan_en, and repair it in every
# round. Hold repair buffers only paths with the setup margin left, because
# in run 29 the rounds after the first left pl_data[115] at +7.2 ps in the
# flow, which sign-off read as -1.0 ps
set eco_sdc_files {constraints/mstb_port_eco.sdc}
set eco_setup_every_round 1
set hold_setup_margin 10
