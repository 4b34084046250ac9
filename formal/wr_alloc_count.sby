# The allocator's count of cells in use per bank, from its own pops and the
# dequeues it is told of
[options]
mode prove
depth 3

[engines]
smtbmc yices

# The bound properties are read into top_wr_alloc itself. The allocator's own
# assertions need the whole top as their environment and are checked by the
# bench, so they are removed here and ours are kept.
[script]
read_slang top_wr_alloc.sv wr_alloc_count_props.sv --top top_wr_alloc
prep -top top_wr_alloc
chformal -assert -remove top_wr_alloc/t:$check top_wr_alloc/u_count_props.* %d
select -assert-count 8 top_wr_alloc/t:$check top_wr_alloc/u_count_props.* %i

[files]
../rtl/top_wr_alloc.sv
wr_alloc_count_props.sv
