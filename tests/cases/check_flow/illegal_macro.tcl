# Macro across the die's edge
# Expect: case_outside_macro lies outside the die

# Add an SRAM whose west half lies outside the die
read_lef $platform/lef/fakeram7_256x34.lef
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_256x34] case_outside_macro]
$macro setLocation -4000 [expr {[[$block getDieArea] yMin] + 10000}]
$macro setPlacementStatus FIRM
