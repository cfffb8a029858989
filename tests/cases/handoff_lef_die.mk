# Die of run r07, from which the hand-off LEF cases are cut, so that they stay valid when the outline changes
export DIE_AREA = 0 0 211.680 212.220
