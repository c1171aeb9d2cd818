# 850 MHz grade: settings by stage over the top's own
