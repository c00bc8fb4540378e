switch_back_ack.patch
bist_hooks.patch
