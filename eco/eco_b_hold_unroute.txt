g_lane\[0\].u_lane.limit\[65\]$_DFFE_PP_/SE
