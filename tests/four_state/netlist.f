${FOUR_STATE_SECTION_NETLIST}
${FOUR_STATE_TILE_NETLIST}
-l ${ASAP7_CELLS}/asap7sc7p5t_AO_RVT_TT_201020.v
-l ${ASAP7_CELLS}/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-l ${ASAP7_CELLS}/asap7sc7p5t_OA_RVT_TT_201020.v
-l ${ASAP7_CELLS}/asap7sc7p5t_SEQ_RVT_TT_220101.v
-l ${ASAP7_CELLS}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
