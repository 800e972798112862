# The frozen outline with half its core height: the starting utilization must read about 92% and fail.
export DIE_AREA = 0 0 249.480 62.370
export CORE_AREA = 2.160 2.160 247.320 61.290
