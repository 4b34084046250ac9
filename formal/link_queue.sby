# The link queue's one-step lookup against the oldest-to-newest walk that it
# replaced, and the stored parity of its live entries (design review DR-27).
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang top_link_queue.sv link_queue_props.sv --top top_link_queue
prep -top top_link_queue

[files]
../rtl/top_link_queue.sv
link_queue_props.sv
