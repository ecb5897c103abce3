# die stretched 5% north, so that the height is 1.68 times the width
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1.05 * [$die dy])}]]
