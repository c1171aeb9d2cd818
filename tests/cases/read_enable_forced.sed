# every read enable of the register files in the damaged module held high, so tables are read in reset
s/\.ren_in(/.ren_in(1'b1 | /
