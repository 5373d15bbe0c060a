-f ${SOURCE_ROOT}/rtl/files.f
-l ${ASAP7_CELLS}/asap7sc7p5t_SEQ_RVT_TT_220101.v
-l ${ASAP7_CELLS}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
