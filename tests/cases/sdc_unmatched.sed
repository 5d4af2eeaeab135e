s/u_core_sync\.stage1\$/u_core_sync.stage9$/
