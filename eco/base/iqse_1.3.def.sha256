3ae9483ad9d9fc77d786b9970a8ceb97973575465de3e56f33e141f9c4ab79fa  iqse_1.3.def
