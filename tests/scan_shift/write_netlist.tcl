set level $::env(LEVEL)

read_db build/$level/3_place.odb
write_verilog build/$level/3_place.v
