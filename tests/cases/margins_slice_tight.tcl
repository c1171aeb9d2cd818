# slice margins of 10 ps at every stage, below the drift of placement and of the clock tree
set stage_margin_place 10
set stage_margin_cts 10
set stage_margin_route 10
