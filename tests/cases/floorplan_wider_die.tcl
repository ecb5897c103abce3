# die one placement site wider than the fixed outline
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
