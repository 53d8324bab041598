# Registers whose next state the patch changes, and the new one

# Request class of each south entry: kind 5 is a configuration packet that
# waits for the closing clear
entry_class_q[0][2]$_DFFE_PP_
entry_class_q[1][2]$_DFFE_PP_
entry_class_q[0][5]$_DFFE_PP_
entry_class_q[1][5]$_DFFE_PP_

# Trusted filters
u_epoch_ctrl.trusted_q[0]$_DFFE_PP_
u_epoch_ctrl.trusted_q[1]$_DFFE_PP_

# Filter-off state
u_epoch_ctrl.filter_off_q$_DFFE_PP_
