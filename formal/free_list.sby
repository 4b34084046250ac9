[tasks]
bank0 prove
bank1 prove
bank2 prove
bank3 prove
bank4 prove
bank5 prove
bank6 prove
bank7 prove
cover

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 20

[engines]
smtbmc yices

[script]
bank0: read_slang -D FREE_LIST_BANK=0 top_free_list.sv free_list_props.sv --top top_free_list
bank1: read_slang -D FREE_LIST_BANK=1 top_free_list.sv free_list_props.sv --top top_free_list
bank2: read_slang -D FREE_LIST_BANK=2 top_free_list.sv free_list_props.sv --top top_free_list
bank3: read_slang -D FREE_LIST_BANK=3 top_free_list.sv free_list_props.sv --top top_free_list
bank4: read_slang -D FREE_LIST_BANK=4 top_free_list.sv free_list_props.sv --top top_free_list
bank5: read_slang -D FREE_LIST_BANK=5 top_free_list.sv free_list_props.sv --top top_free_list
bank6: read_slang -D FREE_LIST_BANK=6 top_free_list.sv free_list_props.sv --top top_free_list
bank7: read_slang -D FREE_LIST_BANK=7 top_free_list.sv free_list_props.sv --top top_free_list
cover: read_slang top_free_list.sv free_list_props.sv --top top_free_list
prep -top top_free_list

[files]
../rtl/top_free_list.sv
free_list_props.sv
