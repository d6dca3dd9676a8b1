# Floorplan case: a die sized square must stop the stage on its aspect
set die_aspect 1.0
