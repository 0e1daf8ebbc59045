# The ECO repairs on extracted wires as the frozen lane's detailed routing stage does.
source tools/hooks/detail_route.tcl
