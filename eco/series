switch_back_ack.patch
