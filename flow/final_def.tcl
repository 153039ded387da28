# KVPF final DEF for the GDS merge
read_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
puts "final_def: wrote $::env(FINAL_DEF)"
